# ==============================================================================
# gf64.py : GF(64) arithmetic, primitive polynomial x^6 + x + 1
# ==============================================================================

POLY = 0x43
ORDER = 64

EXP = [0] * 126
LOG = [0] * ORDER

value = 1
for power in range(63):
    EXP[power] = value
    EXP[power + 63] = value
    LOG[value] = power
    value <<= 1
    if value & 0x40:
        value ^= POLY


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("GF(64) inverse of zero")
    return EXP[(63 - LOG[a]) % 63]
