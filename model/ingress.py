from dataclasses import dataclass

BEAT_BYTES = 16
SEGMENT_BEATS = 8


@dataclass
class Beat:
    flow: int
    keep: int
    last: bool
    data: bytes

    def line(self):
        return f"{self.flow:03X} {self.keep:04X} {int(self.last)} {self.data[::-1].hex().upper()}"


@dataclass
class Segment:
    flow: int
    data: bytes


def beats_for(flow, data, filler=None):
    if not 1 <= len(data) <= SEGMENT_BEATS * BEAT_BYTES:
        raise ValueError(f"segment of {len(data)} bytes")
    beats = []
    for start in range(0, len(data), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        pad = bytes(filler(BEAT_BYTES - len(chunk)) if filler else BEAT_BYTES - len(chunk))
        beats.append(Beat(flow, (1 << len(chunk)) - 1, start + BEAT_BYTES >= len(data), chunk + pad))
    return beats


def kept_bytes(keep):
    count = 0
    while count < BEAT_BYTES and keep >> count & 1:
        count += 1
    return count


def admit(beats):
    segments = []
    errors = 0
    flow = None
    data = b""
    count = 0
    for beat in beats:
        broken = False
        if flow is not None and count == SEGMENT_BEATS:
            broken = True
            segments.append(Segment(flow, data))
            flow = None
        if flow is None:
            flow = beat.flow
            data = b""
            count = 0
        elif beat.flow != flow:
            broken = True

        size = kept_bytes(beat.keep)
        short = size < BEAT_BYTES and not beat.last
        if short or beat.keep != (1 << size) - 1:
            broken = True
        data += beat.data[:size]
        count += 1

        if beat.last or short:
            if data:
                segments.append(Segment(flow, data))
            elif count == 1:
                broken = True
            flow = None

        # a beat counts once, whatever rules it breaks
        errors += broken
    if flow is not None:
        raise ValueError("beats end inside a segment")
    return segments, errors
