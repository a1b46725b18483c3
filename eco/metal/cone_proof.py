# ============================================================================
# cone_proof.py : proof that two nets compute one function
# ============================================================================

import os
import re
import subprocess
import tempfile

# Largest cone that a proof takes, in gates on each side
CONE_LIMIT = 50000
PROOF_SECONDS = 120


class ProofError(Exception):
    pass


class Prover:
    """Proves by SAT on a miter that two nets, each in its own netlist,
    carry the same function of registers, ports and macro outputs, which
    both netlists name alike. A net that only signatures matched can
    differ on states that random values never reach."""

    def __init__(self, cells, folder):
        self.cells = cells
        self.folder = folder
        self.cache = {}
        self.proofs = 0
        os.makedirs(folder, exist_ok=True)

    def cone(self, simulation, net, side, lines, inputs):
        names = {}
        stack = [net]
        while stack:
            top = stack[-1]
            if top in names:
                stack.pop()
                continue
            if top in ("1'b0", "1'b1"):
                name = f"{side}_const{top[-1]}"
                lines.append(f".names {name}" + ("\n1" if top == "1'b1" else ""))
                names[top] = name
                stack.pop()
                continue
            if top in simulation.variable or top not in simulation.driver:
                key = simulation.variable.get(top, f"undriven/{side}/{top}")
                if key not in inputs:
                    inputs[key] = f"v{len(inputs)}"
                names[top] = inputs[key]
                stack.pop()
                continue
            instance, pin = simulation.driver[top]
            cell, connections = simulation.netlist.instances[instance]
            model = self.cells[cell]
            pins = sorted(p for p in connections if p in model["inputs"])
            waiting = [connections[p][0] for p in pins if connections[p][0] not in names]
            if waiting:
                stack += waiting
                continue
            if len(names) > CONE_LIMIT:
                raise ProofError(f"the cone of {net} passes {CONE_LIMIT} gates")
            name = f"{side}_n{len(names)}"
            expression = model["outputs"][pin]
            rows = []
            for row in range(1 << len(pins)):
                scope = {p: (row >> i) & 1 for i, p in enumerate(pins)}
                scope.update(MASK=1, ZERO=0)
                if eval(expression, {}, scope) & 1:
                    rows.append("".join(str((row >> i) & 1) for i in range(len(pins))))
            lines.append(f".names {' '.join(names[connections[p][0]] for p in pins)} {name}")
            lines += [f"{row} 1" if pins else "1" for row in rows]
            names[top] = name
            stack.pop()
        return names[net]

    def equal(self, first, first_net, second, second_net, complement=False):
        key = (id(first), first_net, id(second), second_net, complement)
        if key in self.cache:
            return self.cache[key]
        lines = []
        inputs = {}
        left = self.cone(first, first_net, "a", lines, inputs)
        right = self.cone(second, second_net, "b", lines, inputs)
        body = [".model miter", ".inputs " + " ".join(inputs.values()), ".outputs miter"] + lines
        body += [f".names {left} {right} miter", "11 1" if complement else "10 1",
                 "00 1" if complement else "01 1", ".end"]
        if not inputs:
            body[1] = ".inputs"
        self.proofs += 1
        path = os.path.join(self.folder, f"miter_{self.proofs}.blif")
        with open(path, "w") as output:
            output.write("\n".join(body) + "\n")
        try:
            result = subprocess.run(["yosys-abc", "-c", f"read_blif {path}; strash; sat"], capture_output=True,
                                    text=True, timeout=PROOF_SECONDS)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise ProofError(f"the proof of {first_net} against {second_net} did not end: {error}")
        verdict = re.search(r"^(UNSATISFIABLE|SATISFIABLE)", result.stdout, re.M)
        if result.returncode != 0 or not verdict:
            raise ProofError(f"the proof of {first_net} against {second_net} gave no verdict")
        os.remove(path)
        self.cache[key] = verdict.group(1) == "UNSATISFIABLE"
        return self.cache[key]
