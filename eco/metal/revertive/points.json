{
 "probe_port": "eco_probe",
 "probes": {
  "start0": 0,
  "decide_start0": 1,
  "ready0": 2,
  "holdoff_over0": 3,
  "decide0": 4,
  "start1": 8,
  "decide_start1": 9,
  "ready1": 10,
  "holdoff_over1": 11,
  "decide1": 12,
  "address0": 16,
  "address1": 17,
  "read_value0": 19,
  "read_value2": 20,
  "read_value3": 21,
  "read_value4": 22,
  "read_value5": 23
 },
 "registers": {
  "pending0": "u_switch_ctrl.g_carrier[0].pending",
  "pending1": "u_switch_ctrl.g_carrier[1].pending",
  "role0": "u_switch_ctrl.g_carrier[0].role",
  "role1": "u_switch_ctrl.g_carrier[1].role",
  "preferred0": "u_core_bridge.config_core[98]",
  "preferred1": "u_core_bridge.config_core[99]"
 },
 "new_registers": {
  "revert0": "u_core_bridge.config_core[100]",
  "revert1": "u_core_bridge.config_core[101]",
  "lockout0": "u_core_bridge.config_core[102]",
  "lockout1": "u_core_bridge.config_core[103]",
  "ctrl2": "u_ring_node.ctrl[2]",
  "ctrl3": "u_ring_node.ctrl[3]",
  "ctrl4": "u_ring_node.ctrl[4]",
  "ctrl5": "u_ring_node.ctrl[5]"
 },
 "points": [
  {
   "name": "start of carrier 0",
   "at": [
    {
     "signal": "start0",
     "function": "(old & (pending0 | ~lockout0)) | (revert0 & ~lockout0 & (role0 ^ preferred0) & ready0 & holdoff_over0)"
    },
    {
     "signal": "decide_start0",
     "function": "(old & (pending0 | ~lockout0)) | (decide0 & revert0 & ~lockout0 & (role0 ^ preferred0) & ready0 & holdoff_over0)"
    }
   ]
  },
  {
   "name": "start of carrier 1",
   "at": [
    {
     "signal": "start1",
     "function": "(old & (pending1 | ~lockout1)) | (revert1 & ~lockout1 & (role1 ^ preferred1) & ready1 & holdoff_over1)"
    },
    {
     "signal": "decide_start1",
     "function": "(old & (pending1 | ~lockout1)) | (decide1 & revert1 & ~lockout1 & (role1 ^ preferred1) & ready1 & holdoff_over1)"
    }
   ]
  },
  {
   "name": "ID bit 0",
   "at": [
    {
     "signal": "read_value0",
     "function": "old | address0"
    }
   ]
  },
  {
   "name": "CTRL bit 2",
   "at": [
    {
     "signal": "read_value2",
     "function": "old | (address1 & ctrl2)"
    }
   ]
  },
  {
   "name": "CTRL bit 3",
   "at": [
    {
     "signal": "read_value3",
     "function": "old | (address1 & ctrl3)"
    }
   ]
  },
  {
   "name": "CTRL bit 4",
   "at": [
    {
     "signal": "read_value4",
     "function": "old | (address1 & ctrl4)"
    }
   ]
  },
  {
   "name": "CTRL bit 5",
   "at": [
    {
     "signal": "read_value5",
     "function": "old | (address1 & ctrl5)"
    }
   ]
  }
 ]
}