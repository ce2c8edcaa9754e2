ZERO = (0, 0, -128)


class ExponentOverflow(ArithmeticError):
    pass


def bitlen(x):
    return abs(x).bit_length()


def rsr(x, shift):
    if shift <= 0:
        return x << -shift
    return (x + (1 << (shift - 1)) - (1 if x < 0 else 0)) >> shift


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, x))


def clamp_exponent(mantissa_re, mantissa_im, exponent, check):
    if exponent < -127:
        return ZERO
    if exponent > 127:
        if check:
            raise ExponentOverflow(exponent)
        exponent = 127
    return (mantissa_re, mantissa_im, exponent)


def normalize(re, im, exponent, bits, check=False):
    n = max(bitlen(re), bitlen(im))
    if n == 0:
        return ZERO
    shift = n - (bits - 1)
    return clamp_exponent(sat(rsr(re, shift), bits), sat(rsr(im, shift), bits),
                          exponent + shift, check)


def to_float(value):
    re, im, exponent = value
    return complex(re, im) * 2.0 ** exponent
