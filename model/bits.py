MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def mask(width):
    return (1 << width) - 1


def wrap(value, width):
    return value & mask(width)


def signed(value, width):
    value &= mask(width)
    if value >> (width - 1):
        return value - (1 << width)
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def field(word, high, low):
    return (word >> low) & mask(high - low + 1)


def place(value, high, low):
    return (value & mask(high - low + 1)) << low
