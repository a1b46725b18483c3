{
 "probe_port": "eco_probe",
 "probes": {
  "copy_enable": 0,
  "phase_low": 1,
  "phase_high": 2,
  "toggles_changed": 3,
  "toggle0_same": 4,
  "toggle5_same": 5,
  "busy": 6,
  "address0": 7,
  "read_value0": 8
 },
 "registers": {},
 "new_registers": {},
 "points": [
  {
   "name": "configuration copy gate",
   "at": [
    {
     "signal": "copy_enable",
     "function": "old | (~busy & (~(phase_low | phase_high) | toggles_changed | ~toggle0_same | ~toggle5_same))"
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
  }
 ]
}
