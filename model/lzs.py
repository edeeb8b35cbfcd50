# ============================================================================
# lzs.py
# Bit-exact LZS reference model and compressor
# ============================================================================

import bisect

WINDOW = 2048
CONTEXTS = 16
MAX_OFFSET = 2047
SHORT_LIMIT = 127

# Error kinds, with the codes used in the case files. The kind is for
# diagnosis only, because the block reports a single error flag per packet.
KINDS = ("none", "offset", "reserved", "truncated", "no_end", "stateless")
KIND_CODE = {name: code for code, name in enumerate(KINDS)}

# Tokens are tuples: ("lit", byte), ("match", offset, length, wide) and
# ("end",). wide selects the 11-bit offset form. A hand-made ("end", pad)
# carries its own realignment bits.


# ----------------------------------------------------------------------------
# Bit writer
# ----------------------------------------------------------------------------

def length_fields(length):
    """(value, width) fields of a match length code."""
    if length < 2:
        raise ValueError(f"match length {length} below 2")
    if length <= 4:
        return [(length - 2, 2)]
    if length <= 7:
        return [(0b11, 2), (length - 5, 2)]
    fields = [(0b1111, 4)]
    rest = length - 8
    while rest >= 15:
        fields.append((15, 4))
        rest -= 15
    fields.append((rest, 4))
    return fields


class BitWriter:
    """Builds a stream MSB first. Nothing is checked, so corrupt streams can be made."""

    def __init__(self):
        self.value = 0
        self.size = 0

    def bits(self, value, width):
        self.value = (self.value << width) | (value & ((1 << width) - 1))
        self.size += width
        return self

    def text(self, pattern):
        """Append bits written as a string of 0 and 1; spaces are ignored."""
        for char in pattern.replace(" ", ""):
            self.bits(int(char), 1)
        return self

    def literal(self, byte):
        return self.bits(byte, 9)

    def match(self, offset, length, wide=None):
        if wide is None:
            wide = offset > SHORT_LIMIT
        if wide:
            self.bits(0b10, 2).bits(offset, 11)
        else:
            self.bits(0b11, 2).bits(offset, 7)
        for value, width in length_fields(length):
            self.bits(value, width)
        return self

    def align(self, pad=0):
        """Fill to the byte boundary with the low bits of pad, MSB first."""
        width = -self.size % 8
        return self.bits(pad, width)

    def end(self, pad=0):
        return self.bits(0b110000000, 9).align(pad)

    def token(self, token, pad=0):
        kind = token[0]
        if kind == "lit":
            return self.literal(token[1])
        if kind == "match":
            return self.match(token[1], token[2], token[3])
        return self.end(token[1] if len(token) > 1 else pad)

    def data(self, pad=0):
        """Stream as bytes; a final partial byte is filled from pad."""
        width = -self.size % 8
        value = (self.value << width) | (pad & ((1 << width) - 1))
        return value.to_bytes((self.size + width) // 8, "big")


def encode(tokens, pad=0):
    writer = BitWriter()
    for token in tokens:
        writer.token(token, pad)
    return writer.data(pad)


# ----------------------------------------------------------------------------
# Bit reader and token parser
# ----------------------------------------------------------------------------

class Truncated(Exception):
    pass


class BitReader:
    def __init__(self, data):
        self.data = bytes(data)
        self.pos = 0
        self.size = 8 * len(self.data)

    def read(self, width):
        end = self.pos + width
        if end > self.size:
            raise Truncated
        first = self.pos >> 3
        last = (end + 7) >> 3
        chunk = int.from_bytes(self.data[first:last], "big")
        self.pos = end
        return (chunk >> (8 * last - end)) & ((1 << width) - 1)

    def align(self):
        self.pos = (self.pos + 7) & ~7


def read_token(reader):
    """Read one whole token. Raises Truncated if the data ends inside it."""
    if reader.read(1) == 0:
        return ("lit", reader.read(8))
    wide = reader.read(1) == 0
    offset = reader.read(11 if wide else 7)
    if offset == 0 and not wide:
        reader.align()
        return ("end",)

    code = reader.read(2)
    if code < 3:
        return ("match", offset, code + 2, wide)
    code = reader.read(2)
    if code < 3:
        return ("match", offset, code + 5, wide)
    nibble = reader.read(4)
    length = 8 + nibble
    while nibble == 15:
        nibble = reader.read(4)
        length += nibble
    return ("match", offset, length, wide)


def parse(data):
    """Token list of a stream, ending with ("truncated",) if cut short."""
    reader = BitReader(data)
    tokens = []
    while reader.pos < reader.size:
        try:
            tokens.append(read_token(reader))
        except Truncated:
            tokens.append(("truncated",))
            break
    return tokens


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

class Decoder:
    """Per-context histories and packet decoding of the block.

    With stateless_supported False (base revision) a stateless packet is
    rejected. With it True (ECO revision) the packet starts from an empty
    history, which then becomes the context's own.
    """

    def __init__(self, contexts=CONTEXTS, stateless_supported=False):
        self.stateless_supported = stateless_supported
        self.history = [bytearray(WINDOW) for _ in range(contexts)]
        self.pointer = [0] * contexts
        self.full = [False] * contexts

    def context_reset(self, ctx):
        self.history[ctx] = bytearray(WINDOW)
        self.pointer[ctx] = 0
        self.full[ctx] = False

    def fill(self, ctx):
        return WINDOW if self.full[ctx] else self.pointer[ctx]

    def window(self, ctx):
        """Readable history, oldest byte first."""
        history = self.history[ctx]
        pointer = self.pointer[ctx]
        if self.full[ctx]:
            return bytes(history[pointer:] + history[:pointer])
        return bytes(history[:pointer])

    def _put(self, ctx, byte, out):
        pointer = self.pointer[ctx]
        self.history[ctx][pointer] = byte
        out.append(byte)
        pointer = (pointer + 1) % WINDOW
        if pointer == 0:
            self.full[ctx] = True
        self.pointer[ctx] = pointer

    def decode_packet(self, ctx, data, stateless=False):
        """Returns (output bytes, error flag, error kind)."""
        if stateless:
            if not self.stateless_supported:
                return b"", True, "stateless"
            self.context_reset(ctx)

        reader = BitReader(data)
        out = bytearray()
        ended = False
        history = self.history[ctx]

        # tokens in order
        while reader.pos < reader.size:
            try:
                token = read_token(reader)
            except Truncated:
                return bytes(out), True, "truncated"

            if token[0] == "end":
                ended = True
                continue
            ended = False
            if token[0] == "lit":
                self._put(ctx, token[1], out)
                continue

            offset, length = token[1], token[2]
            if offset == 0:
                return bytes(out), True, "reserved"
            if offset > self.fill(ctx):
                return bytes(out), True, "offset"

            # byte by byte, so an overlapping source reads this match's own output
            for _ in range(length):
                source = (self.pointer[ctx] - offset) % WINDOW
                self._put(ctx, history[source], out)

        if ended:
            return bytes(out), False, "none"
        return bytes(out), True, "no_end"


# ----------------------------------------------------------------------------
# Compressor
# ----------------------------------------------------------------------------

CHAIN_DEPTH = 256


def find_tokens(plain, history=b"", *, literals_only=False, offset_bits=None,
                min_offset=1, max_offset=MAX_OFFSET, min_length=2,
                max_length=None, overlap="allow"):
    """Greedy longest-match parse of plain, ending with an end marker.

    history is the context's readable history, oldest byte first (as
    Decoder.window gives it), so matches may reach into earlier packets.
    offset_bits is None (7 or 11 bits by offset), 7 (short offsets only)
    or 11 (every offset in the 11-bit form). overlap is "allow",
    "require" (offset below length) or "forbid".
    """
    if len(history) > WINDOW:
        raise ValueError("history longer than the window")
    if overlap not in ("allow", "require", "forbid"):
        raise ValueError(f"overlap {overlap!r}")
    if max_length is not None and max_length < 2:
        raise ValueError("max_length below 2")
    if offset_bits == 7:
        max_offset = min(max_offset, SHORT_LIMIT)
    max_offset = min(max_offset, MAX_OFFSET)

    buffer = bytes(history) + bytes(plain)
    base = len(history)

    # positions of every 2-byte prefix
    chains = {}
    for position in range(len(buffer) - 1):
        chains.setdefault(buffer[position:position + 2], []).append(position)

    tokens = []
    index = base
    while index < len(buffer):
        best_length = 0
        best_offset = 0
        remaining = len(buffer) - index
        if max_length is not None:
            remaining = min(remaining, max_length)

        # candidates nearest first
        chain = []
        if not literals_only and remaining >= 2:
            chain = chains.get(buffer[index:index + 2], [])
        top = bisect.bisect_right(chain, index - min_offset)
        for step, source in enumerate(reversed(chain[:top])):
            offset = index - source
            if offset > max_offset or step >= CHAIN_DEPTH:
                break
            length = 2
            while length < remaining and buffer[source + length] == buffer[index + length]:
                length += 1
            if overlap == "forbid":
                length = min(length, offset)
            elif overlap == "require" and offset >= length:
                continue
            if length > best_length:
                best_length, best_offset = length, offset
                if length == remaining:
                    break

        if best_length >= max(min_length, 2):
            wide = offset_bits == 11 or best_offset > SHORT_LIMIT
            tokens.append(("match", best_offset, best_length, wide))
            index += best_length
        else:
            tokens.append(("lit", buffer[index]))
            index += 1

    tokens.append(("end",))
    return tokens


def compress(plain, history=b"", pad=0, **knobs):
    """Valid stream for plain; knobs as for find_tokens, pad fills the realignment bits."""
    return encode(find_tokens(plain, history, **knobs), pad)
