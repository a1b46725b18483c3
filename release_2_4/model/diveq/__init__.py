# ============================================================================
# __init__.py : bit-exact model of the diversity equalizer
# ============================================================================

from .design import Design
from .params import Parameters
