#!/usr/bin/env python3
# ============================================================================
# prove.py : proofs of the mutant survivors of release 2.0
# ============================================================================
import argparse
import os
import shutil
import subprocess
import sys
import time

RTL = 'release_2_0/rtl'
HERE = 'checks/survivors'

CROSSING = [f'{RTL}/slice_pkg.sv', f'{RTL}/slice_crossing.sv', f'{RTL}/sync_cell.sv']
RING_NODE = [f'{RTL}/slice_ring_node.sv']
TAPS = [f'{RTL}/slice_taps.sv', f'{RTL}/sram_1p_64x64.sv']
LMS = [f'{RTL}/slice_lms.sv']
CELLS = [f'{RTL}/clock_gate.sv', f'{HERE}/cell_models.sv']

BANKS = ('u_bank0_a', 'u_bank0_b', 'u_bank1_a', 'u_bank1_b')

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# A stuck term is an edit of the RTL text into a module NAME_mutant. A
# register that is never reset keeps its reset pin inactive, as the sign-off
# draws it, so that edit is made on the elaborated register cell.
STREAM_VALID_STUCK = ('slice_taps', '&& stream_valid && (step == req_step)', "&& 1'b1 && (step == req_step)")
LANE_EVERY_CYCLE = ('slice_taps',
                    '            readback_pipe <= {readback_pipe[1:0], readback_issue};\n'
                    '            if (readback_issue) begin\n'
                    '                readback_bank <= req_snap_bank;\n'
                    '                readback_sram <= req_part;\n'
                    '                readback_lane <= req_lane;\n',
                    '            readback_pipe <= {readback_pipe[1:0], readback_issue};\n'
                    '            readback_lane <= req_lane;\n'
                    '            if (readback_issue) begin\n'
                    '                readback_bank <= req_snap_bank;\n'
                    '                readback_sram <= req_part;\n')
LANE_ZERO = ('slice_taps', '                readback_lane <= req_lane;\n', "                readback_lane <= 2'd0;\n")
COUNT_STUCK = ('slice_lms', "assign error_take = dec_valid_q && (y_count != 2'd0);", "assign error_take = dec_valid_q && 1'b1;")

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# top:         harness module
# files:       RTL and harness files, the package first
# parameters:  harness parameters
# defines:     harness macros
# edit:        (module, old text, new text) of a stuck-term mutant
# never_reset: register cell of the mutant whose reset pin stays inactive
# shared:      SRAM instances whose model both designs read
# registers:   compare every register pair as well
# clocks:      design clocks and the inputs that give their edges
# engine:      dprove or pdr for a proof, bmc3 for a fault case
# seconds:     time limit of the engine
# fault:       changes that give the fault case
PROOFS = {
    # signs_agree[1] of u_slice2.u_lms never reset, under the step counter
    'top_24': dict(
        top='lms_miter', files=LMS + CELLS + [f'{HERE}/lms_miter.sv'],
        parameters={'STEP_COUNTER': 1, 'DECISION_LOOP': 0},
        never_reset='u_mutant.signs_agree[1]',
        engine='dprove', seconds=600,
        fault=dict(parameters={'STEP_COUNTER': 0, 'DECISION_LOOP': 0}, engine='bmc3', frames=40, seconds=300)),
    # y_count != 0 stuck at 1 in error_take, under the decision loop
    'slice_109': dict(
        top='lms_miter', files=LMS + CELLS + [f'{HERE}/lms_miter.sv'],
        parameters={'STEP_COUNTER': 0, 'DECISION_LOOP': 1}, defines={'DECISION_LEMMA': None},
        edit=COUNT_STUCK, registers=True,
        engine='pdr', seconds=600,
        fault=dict(parameters={'STEP_COUNTER': 0, 'DECISION_LOOP': 0}, defines={}, registers=False,
                   engine='bmc3', frames=40, seconds=300)),
    # no tap command in the first nine core cycles after a core reset
    'slice_103_commands': dict(
        top='command_quiet', files=CROSSING + RING_NODE + CELLS + [f'{HERE}/command_quiet.sv'],
        parameters={'RING_RATIO': 5, 'QUIET_CYCLES': 9},
        clocks={'core_clk': 'core_tick', 'ring_clk': 'ring_tick'},
        engine='pdr', seconds=300,
        fault=dict(parameters={'RING_RATIO': 3, 'QUIET_CYCLES': 9}, engine='bmc3', frames=60, seconds=300)),
    # stream_valid stuck at 1 in stream_serve, given the quiet commands
    'slice_103': dict(
        top='taps_miter', files=TAPS + CELLS + [f'{HERE}/taps_miter.sv'],
        parameters={'QUIET_CYCLES': 9}, edit=STREAM_VALID_STUCK, shared=BANKS,
        engine='dprove', seconds=600,
        fault=dict(parameters={'QUIET_CYCLES': 8}, engine='bmc3', frames=30, seconds=300)),
    # no update and no swap in the first 24 cycles after a reset
    'top_95_updates': dict(
        top='lms_miter', files=LMS + CELLS + [f'{HERE}/lms_miter.sv'],
        parameters={'STEP_COUNTER': 1, 'DECISION_LOOP': 0, 'ROUND_CADENCE': 1},
        defines={'UPDATE_QUIET': 24},
        engine='pdr', seconds=300,
        fault=dict(parameters={'STEP_COUNTER': 1, 'DECISION_LOOP': 0, 'ROUND_CADENCE': 0},
                   engine='bmc3', frames=40, seconds=300)),
    # tap_command of u_slice1.u_crossing never reset, given the quiet updates
    'top_95': dict(
        top='command_miter', files=CROSSING + TAPS + CELLS + [f'{HERE}/command_miter.sv'],
        parameters={'UPDATE_QUIET': 24}, defines={'SRAM_WORDS': 1},
        never_reset='u_mutant.u_crossing.tap_command', shared=tuple(f'u_taps.{bank}' for bank in BANKS),
        clocks={'core_clk': 'core_tick'},
        engine='dprove', seconds=840,
        fault=dict(parameters={'UPDATE_QUIET': 0}, engine='bmc3', frames=30, seconds=300)),
    # readback_lane of u_slice2.u_taps loaded in every cycle
    'top_101': dict(
        top='taps_miter', files=TAPS + CELLS + [f'{HERE}/taps_miter.sv'],
        parameters={'DATA_IN_FLIGHT_FREE': 1}, edit=LANE_EVERY_CYCLE, shared=BANKS,
        engine='dprove', seconds=300,
        fault=dict(parameters={'DATA_IN_FLIGHT_FREE': 0}, engine='bmc3', frames=40, seconds=300)),
    # stronger mutant under the same rule: readback_lane always 0
    'top_101_lane': dict(
        top='taps_miter', files=TAPS + CELLS + [f'{HERE}/taps_miter.sv'],
        parameters={'DATA_IN_FLIGHT_FREE': 1}, edit=LANE_ZERO, shared=BANKS,
        fault_only=True, engine='bmc3', frames=40, seconds=300),
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument('name', choices=sorted(PROOFS))
parser.add_argument('--out', required=True)
parser.add_argument('--fault', action='store_true')
parser.add_argument('--seconds', type=int, help='time limit of the engine in place of the table\'s')
arguments = parser.parse_args()

proof = dict(PROOFS[arguments.name])
if arguments.fault:
    if not proof.get('fault_only'):
        proof.update(proof['fault'])
elif proof.get('fault_only'):
    sys.exit(f'{arguments.name} is a fault case only; run it with --fault')
out = arguments.out
shutil.rmtree(out, ignore_errors=True)
os.makedirs(out)
# A short TMPDIR, since the ABC inside Yosys can hang on a long one
environment = dict(os.environ, TMPDIR='/tmp')


def run(command, log, seconds):
    with open(os.path.join(out, log), 'w') as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            handle.write(f'\nstopped at the limit of {seconds} s\n')
            return None
    return status


def stop(message):
    print(f'{arguments.name}: {message}')
    sys.exit(1)


# Mutant source
files = list(proof['files'])
defines = dict(proof.get('defines', {}))
if 'edit' in proof:
    module, old, new = proof['edit']
    source = next(path for path in files if path.endswith(f'/{module}.sv'))
    text = open(source).read()
    if text.count(old) != 1 or text.count(f'module {module} ') != 1:
        stop(f'the mutant edit does not match {source} exactly once')
    mutant = os.path.join(out, f'{module}_mutant.sv')
    open(mutant, 'w').write(text.replace(old, new).replace(f'module {module} ', f'module {module}_mutant ', 1))
    files.append(mutant)
    defines['MUTANT'] = f'{module}_mutant'

# Elaboration
options = [f'-G {name}={value}' for name, value in proof.get('parameters', {}).items()]
options += [f'-D {name}' if value is None else f'-D {name}={value}' for name, value in defines.items()]
edits = []
if 'never_reset' in proof:
    edits.append(f"connect -port $driver${proof['never_reset']} ALOAD 1'1")
for instance in proof.get('shared', ()):
    edits.append(f'connect -set u_mutant.{instance}.u_macro.A_DOUT u_original.{instance}.u_macro.A_DOUT')
script = [f"read_slang --top {proof['top']} {' '.join(options)} {' '.join(files)}",
          f"cd {proof['top']}", *edits, 'cd',
          'proc', 'opt_expr -mux_undef', 'opt_clean',
          f'write_rtlil {out}/gated.il']
if run(['yosys', '-q', '-p', '; '.join(script)], 'elaborate.log', 300) != 0:
    stop(f'elaboration failed, see {out}/elaborate.log')

# Register pairs
if proof.get('registers'):
    if run([sys.executable, f'{HERE}/state_equal.py', f'{out}/gated.il', f'{out}/gated.il'],
           'registers.log', 60) != 0:
        stop(f'register pairs failed, see {out}/registers.log')

# Step clock
clocks = [f'--clock=\\{clock}=\\{tick}' for clock, tick in proof.get('clocks', {}).items()]
if run([sys.executable, f'{HERE}/clock_enables.py', f'{out}/gated.il', f'{out}/model.il', '--step', '\\clk',
        *(clocks or ['--clock=\\clk'])], 'clocks.log', 60) != 0:
    stop(f'moving the registers to the step clock failed, see {out}/clocks.log')

# AIGER. Asynchronous clears act within their step. An x left by the
# elaborator in an unreachable branch is taken as 0, the same in both
# designs.
script = [f'read_rtlil {out}/model.il', f"hierarchy -top {proof['top']}", 'opt_clean', 'check -assert',
          'select -assert-none t:$dlatch', 'async2sync', 'chformal -assume -early', 'opt_clean',
          'formalff -clk2ff -ff2anyinit', 'setundef -undriven -anyseq', 'opt -full', 'techmap', 'opt -fast',
          'setundef -zero', 'dffunmap', 'aigmap', 'opt_clean',
          f'write_aiger -zinit -map {out}/model.aim {out}/model.aig']
if run(['yosys', '-q', '-p', '; '.join(script)], 'aiger.log', 300) != 0:
    stop(f'writing the AIGER failed, see {out}/aiger.log')

# Engine. fold turns the assumptions into part of the property. The limit
# of dprove holds for each of its steps, so the run itself is stopped at
# the limit too.
seconds = arguments.seconds or proof['seconds']
engine = {'dprove': f'dprove -v -F 16 -T {seconds}',
          'pdr': f'pdr -T {seconds}',
          'bmc3': f"bmc3 -F {proof.get('frames', 40)} -T {seconds}"}[proof['engine']]
start = time.time()
status = run(['yosys-abc', '-c', f'read_aiger {out}/model.aig; fold; strash; print_stats; {engine}; print_status'],
             'abc.log', seconds)
elapsed = time.time() - start
log_path = os.path.join(out, 'abc.log')
log = open(log_path).read() if os.path.exists(log_path) else ''

# ABC exits 0 even when it cannot read its input, so only its verdict line
# counts.
equivalent = 'Networks are equivalent' in log or 'Property proved' in log
difference = 'was asserted in frame' in log or 'NOT EQUIVALENT' in log
lines = [line for line in log.splitlines() if 'equivalent' in line or 'asserted in frame' in line
         or 'Property' in line or 'No output asserted' in line]
verdict = lines[-1].strip() if lines else 'no verdict line'

if status != 0 or equivalent == difference:
    outcome = 'undecided'
else:
    outcome = 'proved' if equivalent else 'difference'
expected = 'difference' if arguments.fault else 'proved'
kind = 'fault case' if arguments.fault else 'proof'
print(f'{arguments.name} {kind}: {outcome} after {elapsed:.0f} s ({proof["engine"]}: {verdict})')
if outcome != expected:
    stop(f'the {kind} must end with {"a difference" if arguments.fault else "a proof"}')
