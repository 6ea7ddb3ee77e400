# Values that the block leaves undefined (SRAM words never written) are None. Every unit takes its
# transactions in acceptance order.

COLUMNS = 4
ROW_SAMPLES = 1536
WORD_SAMPLES = 12
ROW_WORDS = ROW_SAMPLES // WORD_SAMPLES
SAMPLE_MAX = 0x3FF
FIELD_MAX = 0xFFFFFFFF
SEAM_WORDS = 128
SEAM_WORD_MAX = (1 << 60) - 1
ID_VALUE = 0x50435458
WIDTH_RESET = 0x600

ERR_WIDTH = 0
ERR_ROW_CODE = 1
ERR_READ_ROW = 2
ERR_LEFT_ADDRESS = 3
ERR_SEAM_WEST = 4
ERR_SEAM_EAST = 5

# APB OFFSETS
ID = 0x000
CTRL = 0x004
FRAME = 0x008
STATUS = 0x00C
WIDTH = (0x010, 0x014, 0x018, 0x01C)
ERROR = 0x020
ROWS = 0x024

# ROW CODES
RW_SEAM_WEST = 12
RW_SEAM_EAST = 13
LR_SEAM_WEST = 8
LR_SEAM_EAST = 9


def width_limit(width, chroma):
    """First out-of-range sample position of a logical row."""
    if chroma:
        width += width & 1
    return min(width, ROW_SAMPLES)


def write_target(code):
    """(buffer, logical row, chroma) of a row write code, or None for a seam or illegal code."""
    if code <= 3:
        return "cdef", code, code >= 2
    if code <= 11:
        return "stripe", code - 4, code >= 8
    return None


def locate(buffer, row, x):
    """Where sample x of a logical row is stored, from the memory map."""
    word = x // WORD_SAMPLES
    sample = x % WORD_SAMPLES
    if buffer == "cdef":
        group = 0
        address = row * 64 + word // 2
    else:
        group = row // 4
        address = (row % 4) * 64 + word // 2
    low_bit = 10 * sample
    halves = sorted({"lo" if bit < 64 else "hi" for bit in (low_bit, low_bit + 9)})
    return {
        "word": word,
        "sample": sample,
        "bank": "E" if word % 2 == 0 else "O",
        "group": group,
        "address": address,
        "bits": (low_bit + 9, low_bit),
        "macros": halves,
    }


def realign(x, count):
    """Words that a beat touches, each with the beat's samples that land in it."""
    touched = {}
    for index in range(count):
        position = x + index
        touched.setdefault(position // WORD_SAMPLES, []).append((position % WORD_SAMPLES, index))
    return touched


class ContextBank:
    """Above-context bank: 64 words of eight 32-bit fields, updated under a field mask.

    Forwarding in the pipeline makes every request see every update accepted before it, so at
    transaction level an update is applied when it is accepted.
    """

    WORDS = 64

    def __init__(self):
        self.fields = [[None] * 8 for _ in range(self.WORDS)]

    def read(self, address):
        return list(self.fields[address])

    def update(self, address, mask, data):
        for field in range(8):
            if mask >> field & 1:
                self.fields[address][field] = data[field] & FIELD_MAX


class LeftContextStore:
    """Two copies of four 256-bit words, swapped per superblock and cleared per superblock row."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.copies = [[[0] * 8 for _ in range(4)] for _ in range(2)]
        self.read_copy = 0

    def access(self, update, address, mask, data, sb_end, sbrow_end):
        response = None
        if update:
            target = self.copies[1 - self.read_copy][address]
            for field in range(8):
                if mask >> field & 1:
                    target[field] = data[field] & FIELD_MAX
        else:
            response = list(self.copies[self.read_copy][address])
        if sbrow_end:
            self.clear()
        elif sb_end:
            self.read_copy ^= 1
        return response


class PixelBuffer:
    """Logical rows of 1,536 samples behind the write gather and the realigner.

    A read returns the samples of every beat accepted before it, whether they are still in a gather
    entry or in the SRAM, so the gather buffer and its flushes are not visible here.
    """

    def __init__(self, rows):
        self.samples = [[None] * ROW_SAMPLES for _ in range(rows)]

    def write(self, row, x, samples, limit):
        dropped = False
        for index, value in enumerate(samples):
            position = x + index
            if position < limit:
                self.samples[row][position] = value & SAMPLE_MAX
            else:
                dropped = True
        return dropped

    def read(self, row, x, limit):
        result = []
        for index in range(WORD_SAMPLES):
            position = x + index
            result.append(self.samples[row][position] if position < limit else 0)
        return result


class SeamBuffer:
    """One seam SRAM with its row-level flow control.

    The writer's row r+1 waits until the reader has ended row r, and the reader's row r waits until
    the writer has ended it, so exactly one side can go on at any time.
    """

    def __init__(self):
        self.words = [None] * SEAM_WORDS
        self.clear_rows()

    def clear_rows(self):
        self.writer_rows = 0
        self.reader_rows = 0

    def writer_may_go(self):
        return self.writer_rows <= self.reader_rows

    def reader_may_go(self):
        return self.writer_rows > self.reader_rows

    def write(self, word, data, last):
        if not self.writer_may_go():
            raise RuntimeError("seam write of a row that must still wait for the reader")
        self.words[word] = data & SEAM_WORD_MAX
        if last:
            self.writer_rows += 1

    def read(self, word, last):
        if not self.reader_may_go():
            raise RuntimeError("seam read of a row that the writer has not ended")
        data = self.words[word]
        if last:
            self.reader_rows += 1
        return data


class Sequencer:
    """Superblock-row counts, and the rule that holds a column ahead of an enabled neighbour."""

    def __init__(self):
        self.counts = [0] * COLUMNS

    def clear(self):
        self.counts = [0] * COLUMNS

    def row_done(self, column):
        self.counts[column] += 1

    def may_accept(self, column, enables):
        neighbours = [other for other in (column - 1, column + 1) if 0 <= other < COLUMNS]
        return all(self.counts[other] >= self.counts[column] for other in neighbours if enables >> other & 1)


class RegisterFile:
    """APB registers. Status fields come from the core model when they are read."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.widths = [WIDTH_RESET] * COLUMNS

    def read(self, address, core):
        offset = address & 0xFFC
        if offset == ID:
            return ID_VALUE, False
        if offset == CTRL:
            return self.ctrl, False
        if offset == FRAME:
            return 0, False
        if offset == STATUS:
            return int(core.configured), False
        if offset in WIDTH:
            return self.widths[WIDTH.index(offset)], False
        if offset == ERROR:
            return sum(core.errors[column] << (8 * column) for column in range(COLUMNS)), False
        if offset == ROWS:
            return sum((core.sequencer.counts[column] & 0xFF) << (8 * column) for column in range(COLUMNS)), False
        return 0, True

    def write(self, address, data):
        """Returns (pslverr, frame start requested)."""
        offset = address & 0xFFC
        if offset == CTRL:
            self.ctrl = data & 0xF
        elif offset in WIDTH:
            self.widths[WIDTH.index(offset)] = data & 0x7FF
        elif offset == FRAME:
            return False, bool(data & 1)
        elif offset not in (ID, STATUS, ERROR, ROWS):
            return True, False
        return False, False


class Column:
    def __init__(self):
        self.context = ContextBank()
        self.left = LeftContextStore()
        self.cdef = PixelBuffer(4)
        self.stripe = PixelBuffer(8)


class Pinnacle:
    """The whole block, with the configuration applied once its transfer has arrived."""

    def __init__(self):
        self.registers = RegisterFile()
        self.columns = [Column() for _ in range(COLUMNS)]
        self.seams = {(boundary, side): SeamBuffer() for boundary in range(COLUMNS - 1) for side in "we"}
        self.sequencer = Sequencer()
        self.errors = [0] * COLUMNS
        self.enables = 0
        self.widths = [ROW_SAMPLES] * COLUMNS
        self.configured = False

    # CONFIGURATION AND STATUS
    def apb_write(self, address, data):
        pslverr, frame = self.registers.write(address, data)
        if not pslverr:
            self.transfer(frame)
        return pslverr

    def apb_read(self, address):
        return self.registers.read(address, self)

    def transfer(self, frame=False):
        self.enables = self.registers.ctrl
        self.widths = list(self.registers.widths)
        self.configured = True
        if frame:
            self.frame_start()

    def frame_start(self):
        self.sequencer.clear()
        self.errors = [0] * COLUMNS
        for seam in self.seams.values():
            seam.clear_rows()
        for column in self.columns:
            column.left.clear()

    def core_reset(self):
        """Core reset alone, with nothing in flight: SRAMs keep their words, all other core state clears."""
        self.frame_start()
        self.enables = 0
        self.widths = [ROW_SAMPLES] * COLUMNS
        self.configured = False
        self.transfer()

    def apb_reset(self):
        self.registers.reset()
        self.transfer()

    def raise_error(self, column, bit):
        self.errors[column] |= 1 << bit

    def enabled(self, column):
        return 0 <= column < COLUMNS and bool(self.enables >> column & 1)

    # CONTEXT PORT
    def ctx(self, column, update, left, address, mask, data, sb_end=False, sbrow_end=False):
        if not self.sequencer.may_accept(column, self.enables):
            raise RuntimeError(f"column {column} must wait for a neighbour before this request")
        unit = self.columns[column]
        if left:
            if address >> 2:
                self.raise_error(column, ERR_LEFT_ADDRESS)
            response = unit.left.access(update, address & 3, mask, data, sb_end, sbrow_end)
        else:
            response = None
            if update:
                unit.context.update(address, mask, data)
            else:
                response = unit.context.read(address)
            if sbrow_end:
                unit.left.clear()
            elif sb_end:
                unit.left.read_copy ^= 1
        if sbrow_end:
            self.sequencer.row_done(column)
        return response

    # SEAM ROUTING
    def seam_written_by(self, column, code):
        """Seam SRAM that a row write of code 12 or 13 reaches, or None for a missing neighbour."""
        if code == RW_SEAM_EAST and self.enabled(column + 1):
            return self.seams[(column, "w")]
        if code == RW_SEAM_WEST and self.enabled(column - 1):
            return self.seams[(column - 1, "e")]
        return None

    def seam_read_by(self, column, code):
        if code == LR_SEAM_WEST and self.enabled(column - 1):
            return self.seams[(column - 1, "w")]
        if code == LR_SEAM_EAST and self.enabled(column + 1):
            return self.seams[(column, "e")]
        return None

    # ROW WRITE PORT
    def row_write(self, column, code, x, count, last, data):
        """data is a list of samples for a pixel row, an integer seam word for a seam target."""
        unit = self.columns[column]
        if code in (RW_SEAM_WEST, RW_SEAM_EAST):
            seam = self.seam_written_by(column, code)
            if seam is None:
                self.raise_error(column, ERR_SEAM_WEST if code == RW_SEAM_WEST else ERR_SEAM_EAST)
            else:
                seam.write(x & 0x7F, data, last)
            return
        target = write_target(code)
        if target is None or count > WORD_SAMPLES:
            self.raise_error(column, ERR_ROW_CODE)
            return
        buffer, row, chroma = target
        store = unit.cdef if buffer == "cdef" else unit.stripe
        if store.write(row, x, data[:count], width_limit(self.widths[column], chroma)):
            self.raise_error(column, ERR_WIDTH)

    # READ PORTS
    def cdef_read(self, column, row, x):
        limit = width_limit(self.widths[column], row >= 2)
        return self.columns[column].cdef.read(row, x, limit)

    def lr_read(self, column, code, x, last=False):
        """Twelve samples; a seam word comes back as samples 0 to 5, the rest zero."""
        if code <= 7:
            limit = width_limit(self.widths[column], code >= 4)
            return self.columns[column].stripe.read(code, x, limit)
        if code in (LR_SEAM_WEST, LR_SEAM_EAST):
            seam = self.seam_read_by(column, code)
            if seam is None:
                self.raise_error(column, ERR_SEAM_WEST if code == LR_SEAM_WEST else ERR_SEAM_EAST)
                return [0] * WORD_SAMPLES
            return seam_samples(seam.read(x & 0x7F, last))
        self.raise_error(column, ERR_READ_ROW)
        return [0] * WORD_SAMPLES


def seam_samples(word):
    if word is None:
        return [None] * 6 + [0] * 6
    return [word >> (10 * index) & SAMPLE_MAX for index in range(6)] + [0] * 6


def pack_samples(samples):
    """120-bit bus value of twelve samples, unknown ones as zero."""
    return sum((value or 0) << (10 * index) for index, value in enumerate(samples))


def pack_fields(fields):
    return sum((value or 0) << (32 * index) for index, value in enumerate(fields))
