# ============================================================================
# readings.py : chosen readings of points the documents leave open
# ============================================================================

# Both error parts at -8192 give p = 2^27, one past its 27 bits. "saturate"
# keeps 2^27 - 1; the alternatives are "wrap" (carry dropped) and "exact".
POWER_OVERFLOW = "saturate"
