# ============================================================================
# arith.py : fixed-point helpers shared by the model
# ============================================================================


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def to_signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def pack_complex(value, bits):
    mask = (1 << bits) - 1
    return ((value[0] & mask) << bits) | (value[1] & mask)


def unpack_complex(word, bits):
    return to_signed(word >> bits, bits), to_signed(word, bits)
