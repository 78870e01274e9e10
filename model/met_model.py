"""Reference model of Bruchsal-MET, event by event and word by word."""

COLUMNS = 72
ROWS = 24

ADDR_MASK = 72
ADDR_FLOOR = 73

THRESHOLD_MAX = 16383
SIGNED18_MIN = -(1 << 17)
SIGNED18_MAX = (1 << 17) - 1
UNSIGNED18_MAX = (1 << 18) - 1


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


def round_quarter(product):
    # 2^-18 GeV to 0.25 GeV, nearest, ties away from zero
    if product >= 0:
        return (product + (1 << 15)) >> 16
    return -((-product + (1 << 15)) >> 16)


def saturate_signed(value):
    return max(SIGNED18_MIN, min(SIGNED18_MAX, value))


def saturate_unsigned(value):
    return min(UNSIGNED18_MAX, value)


class MetModel:
    """Holds the table and settings, and the framing state of the tower stream.

    The hardware's table, mask and floor are undefined after power-up. Here they
    start at zero.
    """

    def __init__(self):
        self.table = [0] * COLUMNS
        self.mask = 0
        self.floor = 0
        self.pending = []

    # configuration
    def write(self, addr, data24):
        if addr < COLUMNS:
            self.table[addr] = data24 & 0xFFFFFF
        elif addr == ADDR_MASK:
            self.mask = data24 & 0xFFFFFF
        elif addr == ADDR_FLOOR:
            self.floor = data24 & 0x3FF

    def read(self, addr):
        """Return the 24 data bits at addr (zero for an unused address)."""
        if addr < COLUMNS:
            return self.table[addr]
        if addr == ADDR_MASK:
            return self.mask
        if addr == ADDR_FLOOR:
            return self.floor
        return 0

    # one event
    def event(self, h0, h1, columns):
        assert len(columns) == COLUMNS
        hard_weights = [field(h0, 8 * r, 8) for r in range(ROWS)]
        soft_weights = [field(h1, 8 * r, 8) for r in range(ROWS)]
        threshold = min(field(h0, 192, 16), THRESHOLD_MAX)
        tag = field(h0, 208, 8)

        towers = []
        for word in columns:
            column = []
            for r in range(ROWS):
                et = field(word, 10 * r, 10)
                if (self.mask >> r) & 1 or et < self.floor:
                    et = 0
                column.append(et)
            towers.append(column)

        acc_x = 0
        acc_y = 0
        hard_sum = 0
        soft_sum = 0
        for phi in range(COLUMNS):
            weighted = 0
            for r in range(ROWS):
                block = 0
                for dphi in (-1, 0, 1):
                    neighbour = towers[(phi + dphi) % COLUMNS]
                    for dr in (-1, 0, 1):
                        if 0 <= r + dr < ROWS:
                            block += neighbour[r + dr]

                et = towers[phi][r]
                if block >= threshold:
                    weighted += et * hard_weights[r]
                    hard_sum += et
                else:
                    weighted += et * soft_weights[r]
                    soft_sum += et

            cosine = signed(field(self.table[phi], 0, 12), 12)
            sine = signed(field(self.table[phi], 12, 12), 12)
            acc_x += round_quarter(weighted * cosine)
            acc_y += round_quarter(weighted * sine)

        return pack_result(saturate_signed(-acc_x), saturate_signed(-acc_y),
                           saturate_unsigned(hard_sum), saturate_unsigned(soft_sum), tag)

    def reset(self):
        """Drop a partly received event. The table and settings stay."""
        self.pending = []

    # word stream
    def process(self, words):
        """Take (start, config, data) words in stream order.

        Returns the result stream as (readback, data) pairs. An event still
        incomplete at the end is kept and goes on with the next call.
        """
        out = []
        for start, config, data in words:
            if self.pending:
                self.pending.append(data)
                if len(self.pending) == COLUMNS + 2:
                    h0, h1, *columns = self.pending
                    self.pending = []
                    out.append((0, self.event(h0, h1, columns)))
            elif config:
                addr = field(data, 24, 8)
                if field(data, 32, 1):
                    out.append((1, readback_word(addr, self.read(addr))))
                else:
                    self.write(addr, field(data, 0, 24))
            elif start:
                self.pending = [data]
        return out


# word packing
def pack_tower_word(ets):
    assert len(ets) == ROWS
    word = 0
    for r, et in enumerate(ets):
        word |= (et & 0x3FF) << (10 * r)
    return word


def pack_header0(hard_weights, threshold, tag):
    assert len(hard_weights) == ROWS
    word = 0
    for r, weight in enumerate(hard_weights):
        word |= (weight & 0xFF) << (8 * r)
    return word | (threshold & 0xFFFF) << 192 | (tag & 0xFF) << 208


def pack_header1(soft_weights):
    assert len(soft_weights) == ROWS
    word = 0
    for r, weight in enumerate(soft_weights):
        word |= (weight & 0xFF) << (8 * r)
    return word


def config_word(addr, data, read):
    return (1 if read else 0) << 32 | (addr & 0xFF) << 24 | (data & 0xFFFFFF)


def table_entry(cosine, sine):
    return (sine & 0xFFF) << 12 | (cosine & 0xFFF)


def readback_word(addr, data):
    return (addr & 0xFF) << 24 | (data & 0xFFFFFF)


def pack_result(met_x, met_y, hard_et, soft_et, tag):
    return ((met_x & 0x3FFFF)
            | (met_y & 0x3FFFF) << 18
            | (hard_et & 0x3FFFF) << 36
            | (soft_et & 0x3FFFF) << 54
            | (tag & 0xFF) << 72)


def unpack_result(word):
    return {
        "met_x": signed(field(word, 0, 18), 18),
        "met_y": signed(field(word, 18, 18), 18),
        "hard_et": field(word, 36, 18),
        "soft_et": field(word, 54, 18),
        "tag": field(word, 72, 8),
    }
