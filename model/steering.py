"""PI filter of the steering unit."""

NOMINAL = 0x4A4000
WORD_MIN = 0x480000
WORD_MAX = 0x4B0000
INTEGRAL_MAX = (1 << 23) - 1
INTEGRAL_MIN = -(1 << 23)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Steering:
    def __init__(self, nominal=NOMINAL, set_point=4096, p_shift=4, i_shift=8):
        self.nominal = nominal
        self.set_point = set_point
        self.p_shift = p_shift
        self.i_shift = i_shift
        self.integral = 0
        self.word = nominal

    def sample(self, fill):
        error = to_signed(fill - self.set_point, 14)
        self.integral = min(INTEGRAL_MAX, max(INTEGRAL_MIN, self.integral + error))
        word = self.nominal + (error << self.p_shift) + (self.integral >> self.i_shift)
        self.word = min(WORD_MAX, max(WORD_MIN, word))
        return self.word


def frequency_mhz(word):
    return word / 16384.0
