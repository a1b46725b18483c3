# ============================================================================
# readings.py : chosen readings of points the documents leave open
# ============================================================================

# Both error parts at -8192 give p = 2^27, one past its 27 bits. "saturate"
# keeps 2^27 - 1; the alternatives are "wrap" (carry dropped) and "exact".
POWER_OVERFLOW = "saturate"

# The hold decided after symbol n (fade state or fast fade) holds the branch
# that is standby at symbol n + 3 ("symbol"). The alternative, "evaluation",
# holds the branch that was standby when the hold was evaluated; the two
# differ only in the three symbols after a role swap.
FADE_HOLD = "symbol"
