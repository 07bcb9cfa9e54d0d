# GF(2^8) arithmetic

FIELD_POLY = 0x11D
ALPHA = 2

EXP = [0] * 510
LOG = [0] * 256

# Build power and log tables
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 510):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of 0 in GF(2^8)")
    return EXP[(255 - LOG[a]) % 255]


def div(a, b):
    return mul(a, inv(b))


def alpha_power(exponent):
    return EXP[exponent % 255]


def mul_slow(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= FIELD_POLY
        b >>= 1
    return product


# Polynomials, lowest degree first

def poly_eval(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        for j, bj in enumerate(b):
            product[i + j] ^= mul(ai, bj)
    return product


def poly_degree(coefficients):
    for degree in range(len(coefficients) - 1, -1, -1):
        if coefficients[degree]:
            return degree
    return -1


def poly_derivative(coefficients):
    # Keep odd terms only, since 2 = 0 in this field
    return [coefficients[i] if i % 2 else 0 for i in range(1, len(coefficients))] or [0]


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]

    # Eliminate column by column
    for column in range(size):
        pivot = next((r for r in range(column, size) if rows[r][column]), None)
        if pivot is None:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = inv(rows[column][column])
        rows[column] = [mul(scale, entry) for entry in rows[column]]
        for r in range(size):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [entry ^ mul(factor, pivot_entry)
                           for entry, pivot_entry in zip(rows[r], rows[column])]

    return [rows[i][size] for i in range(size)]
