OFFSET_BITS = 21
OFFSET_MASK = (1 << OFFSET_BITS) - 1


def slice_of(flow):
    value = 0
    for shift in range(0, 12, 2):
        value ^= flow >> shift & 3
    return value


def report_word(flow, ident, offset, slice_index, more):
    return (flow
            | ident << 12
            | (offset & OFFSET_MASK) << 39
            | slice_index << 60
            | (offset & 1) << 62
            | int(more) << 63)


def report_fields(word):
    return {
        "flow": word & 0xFFF,
        "pattern": word >> 12 & 0x7FFFFFF,
        "offset": word >> 39 & OFFSET_MASK,
        "slice": word >> 60 & 3,
        "position": word >> 62 & 1,
        "more": word >> 63 & 1,
    }
