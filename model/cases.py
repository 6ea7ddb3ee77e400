import argparse
import pathlib
import random

from . import pinnacle

# RECORD LAYOUT
# One record a line, 640 bits in 160 hex digits, read by $readmemh in the testbench.
FIELDS = {
    "op": (0, 4),
    "column": (4, 2),
    "gap": (6, 16),
    "row": (22, 4),
    "x": (26, 11),
    "count": (37, 4),
    "last": (41, 1),
    "update": (42, 1),
    "left": (43, 1),
    "addr": (44, 6),
    "mask": (50, 8),
    "sb_end": (58, 1),
    "sbrow_end": (59, 1),
    "apb_addr": (60, 12),
    "data": (96, 256),
    "expect": (352, 256),
    "check": (608, 32),
}
RECORD_BITS = 640

OP_END = 0
OP_CTX = 1
OP_RW = 2
OP_CDEF = 3
OP_LR = 4
OP_APB_WRITE = 5
OP_APB_READ = 6
OP_APB_POLL = 7
OP_BARRIER = 8
OP_CONFIG = 9
OP_FRAME = 10

MAX_RECORDS = 8192


def encode(**values):
    word = 0
    for name, value in values.items():
        low, width = FIELDS[name]
        if value >> width:
            raise ValueError(f"{name} = {value:#x} does not fit in {width} bits")
        word |= value << low
    return f"{word:0{RECORD_BITS // 4}x}"


def known_mask(values):
    return sum(1 << index for index, value in enumerate(values) if value is not None)


class Writer:
    """Builds the record list and checks each expectation against the model as it goes."""

    def __init__(self, rng):
        self.rng = rng
        self.model = pinnacle.Pinnacle()
        self.records = []
        self.reads = 0

    def add(self, **values):
        self.records.append(encode(**values))

    def barrier(self, idle=4):
        self.add(op=OP_BARRIER, gap=idle)

    def config(self, enables, widths):
        self.model.registers.ctrl = enables
        self.model.registers.widths = list(widths)
        self.model.transfer()
        data = enables | sum(width << (4 + 11 * column) for column, width in enumerate(widths))
        self.add(op=OP_CONFIG, data=data)

    def frame(self):
        self.model.frame_start()
        self.add(op=OP_FRAME)

    def apb_read(self, address, check=0xFFFFFFFF):
        value, slverr = self.model.apb_read(address)
        self.add(op=OP_APB_READ, apb_addr=address, expect=value & check, check=check, last=int(slverr))

    def apb_poll(self, address, check=0xFFFFFFFF):
        value, _ = self.model.apb_read(address)
        self.add(op=OP_APB_POLL, apb_addr=address, expect=value & check, check=check)

    def apb_write(self, address, data):
        self.model.registers.write(address, data)
        self.add(op=OP_APB_WRITE, apb_addr=address, data=data)

    def ctx(self, column, gap, update, left, addr, mask, fields, sb_end=0, sbrow_end=0):
        response = self.model.ctx(column, update, left, addr, mask, fields, sb_end, sbrow_end)
        values = dict(op=OP_CTX, column=column, gap=gap, update=update, left=left, addr=addr, mask=mask,
                      sb_end=sb_end, sbrow_end=sbrow_end, data=pinnacle.pack_fields(fields))
        if response is not None:
            values.update(expect=pinnacle.pack_fields(response), check=known_mask(response))
            self.reads += 1
        self.add(**values)

    def row_write(self, column, gap, code, x, count, last, samples=None, seam_word=0):
        if code in (pinnacle.RW_SEAM_WEST, pinnacle.RW_SEAM_EAST):
            self.model.row_write(column, code, x, count, last, seam_word)
            data = seam_word
        else:
            self.model.row_write(column, code, x, count, last, samples)
            data = pinnacle.pack_samples(samples)
        self.add(op=OP_RW, column=column, gap=gap, row=code, x=x, count=count, last=last, data=data)

    def cdef_read(self, column, gap, row, x):
        samples = self.model.cdef_read(column, row, x)
        self.add(op=OP_CDEF, column=column, gap=gap, row=row, x=x,
                 expect=pinnacle.pack_samples(samples), check=known_mask(samples))
        self.reads += 1

    def lr_read(self, column, gap, code, x, last=0):
        samples = self.model.lr_read(column, code, x, last)
        self.add(op=OP_LR, column=column, gap=gap, row=code, x=x, last=last,
                 expect=pinnacle.pack_samples(samples), check=known_mask(samples))
        self.reads += 1

    def error_poll(self):
        self.barrier(idle=8)
        self.apb_poll(pinnacle.ERROR)


def random_samples(rng):
    return [rng.randrange(pinnacle.SAMPLE_MAX + 1) for _ in range(pinnacle.WORD_SAMPLES)]


def random_fields(rng):
    return [rng.randrange(pinnacle.FIELD_MAX + 1) for _ in range(8)]


def registers(out):
    for address in (pinnacle.ID, pinnacle.CTRL, pinnacle.FRAME, pinnacle.STATUS, *pinnacle.WIDTH, pinnacle.ERROR, pinnacle.ROWS, 0x028, 0x100, 0xFFC):
        out.apb_read(address)
    out.apb_read(pinnacle.ID | 2)


def context_group(out, rng, length):
    """Random context traffic with one superblock-row end in every column, at the group's end."""
    streams = []
    for column in range(pinnacle.COLUMNS):
        stream = []
        for index in range(length):
            update = int(rng.random() < 0.5)
            left = int(rng.random() < 0.35)
            if left:
                addr = rng.randrange(4) if rng.random() < 0.9 else rng.randrange(64)
            else:
                addr = rng.choice([rng.randrange(64), rng.randrange(4), 47, 63])
            mask = rng.choice([0xFF, 0x0F, 0xF0, rng.randrange(256), 1 << rng.randrange(8)])
            sb_end = int(rng.random() < 0.08)
            sbrow_end = int(index == length - 1)
            gap = rng.choice([0, 0, 0, 1, 2, 3, rng.randrange(12)])
            stream.append((column, gap, update, left, addr, mask, random_fields(rng), sb_end, sbrow_end))
        streams.append(stream)
    for column in range(pinnacle.COLUMNS):
        for request in streams[column]:
            out.ctx(*request)
    out.barrier()


def pixel_group(out, rng, beats, reads):
    for column in range(pinnacle.COLUMNS):
        cdef_rows = rng.sample(range(4), 4)
        stripe_rows = rng.sample(range(8), 8)
        write_codes = cdef_rows[:2] + [4 + row for row in stripe_rows[:4]]
        read_cdef = cdef_rows[2:]
        read_stripe = stripe_rows[4:]
        items = []
        for _ in range(beats):
            code = rng.choice(write_codes)
            chroma = pinnacle.write_target(code)[2]
            limit = pinnacle.width_limit(out.model.widths[column], chroma)
            x = rng.choice([rng.randrange(pinnacle.ROW_SAMPLES), 12 * rng.randrange(128), max(limit - rng.randrange(14), 0)])
            count = rng.choice([12, 12, 12, rng.randrange(13)])
            last = int(rng.random() < 0.12)
            items.append(("rw", code, x, count, last))
        for _ in range(reads):
            if rng.random() < 0.5:
                items.append(("cdef", rng.choice(read_cdef), rng.randrange(pinnacle.ROW_SAMPLES)))
            else:
                items.append(("lr", rng.choice(read_stripe), rng.randrange(pinnacle.ROW_SAMPLES)))
        for item in items:
            gap = rng.choice([0, 0, 0, 1, rng.randrange(6)])
            if item[0] == "rw":
                out.row_write(column, gap, *item[1:], samples=random_samples(rng))
            elif item[0] == "cdef":
                out.cdef_read(column, gap, *item[1:])
            else:
                out.lr_read(column, gap, *item[1:])
    out.barrier()


def readback(out, rng, reads):
    """Reads of every logical row of every column, ahead of any new write."""
    for column in range(pinnacle.COLUMNS):
        for index in range(reads):
            x = rng.randrange(pinnacle.ROW_SAMPLES)
            out.cdef_read(column, 0, index % 4, x)
            out.lr_read(column, 0, index % 8, x)
    out.barrier()


def seam_group(out, rng, rows):
    """Writer and reader rows on every enabled seam SRAM, ordered row by row in every queue."""
    pairs = []
    for boundary in range(pinnacle.COLUMNS - 1):
        pairs.append((boundary, pinnacle.RW_SEAM_EAST, boundary + 1, pinnacle.LR_SEAM_WEST))
        pairs.append((boundary + 1, pinnacle.RW_SEAM_WEST, boundary, pinnacle.LR_SEAM_EAST))
    for _ in range(rows):
        writes, reads = [], []
        for writer, write_code, reader, read_code in pairs:
            words = rng.sample(range(pinnacle.SEAM_WORDS), rng.randrange(1, 10))
            for index, word in enumerate(words):
                writes.append((writer, rng.randrange(8), write_code, word, rng.randrange(16),
                               int(index == len(words) - 1), rng.randrange(pinnacle.SEAM_WORD_MAX + 1)))
            count = rng.randrange(1, 8)
            for index in range(count):
                word = rng.choice(words) if rng.random() < 0.8 else rng.randrange(pinnacle.SEAM_WORDS)
                reads.append((reader, rng.randrange(8), read_code, word, int(index == count - 1)))
        for column, gap, code, word, count, last, data in writes:
            out.row_write(column, gap, code, word | rng.randrange(16) << 7, count, last, seam_word=data)
        for column, gap, code, word, last in reads:
            out.lr_read(column, gap, code, word | rng.randrange(16) << 7, last)
    out.barrier()


def missing_neighbours(out, rng):
    for column, write_code, read_code in ((0, pinnacle.RW_SEAM_WEST, pinnacle.LR_SEAM_WEST), (3, pinnacle.RW_SEAM_EAST, pinnacle.LR_SEAM_EAST)):
        for index in range(4):
            out.row_write(column, rng.randrange(3), write_code, rng.randrange(128), 12, int(index == 3),
                          seam_word=rng.randrange(pinnacle.SEAM_WORD_MAX + 1))
            out.lr_read(column, rng.randrange(3), read_code, rng.randrange(128), int(index == 3))
    out.barrier()


def illegal_codes(out, rng):
    for column in range(pinnacle.COLUMNS):
        out.row_write(column, 1, rng.choice([14, 15]), rng.randrange(pinnacle.ROW_SAMPLES), 12, 0, samples=random_samples(rng))
        out.row_write(column, 1, rng.randrange(12), rng.randrange(pinnacle.ROW_SAMPLES), rng.choice([13, 14, 15]), 1,
                      samples=random_samples(rng))
        out.lr_read(column, 1, rng.randrange(10, 16), rng.randrange(pinnacle.ROW_SAMPLES))
    out.barrier()


def generate(seed):
    rng = random.Random(seed)
    out = Writer(rng)
    widths = [pinnacle.ROW_SAMPLES, 1535, 1001, rng.randrange(600, 1536)]
    rng.shuffle(widths)

    out.config(0xF, widths)
    out.apb_poll(pinnacle.STATUS)
    registers(out)

    for _ in range(3):
        context_group(out, rng, 120)
    out.apb_poll(pinnacle.ROWS)
    out.error_poll()

    for _ in range(4):
        pixel_group(out, rng, 70, 50)
    readback(out, rng, 24)
    out.error_poll()

    out.frame()
    out.apb_poll(pinnacle.ERROR)
    out.apb_poll(pinnacle.ROWS)
    seam_group(out, rng, 3)
    missing_neighbours(out, rng)
    out.error_poll()

    out.frame()
    out.apb_poll(pinnacle.ERROR)
    illegal_codes(out, rng)
    out.error_poll()
    for column in range(pinnacle.COLUMNS):
        for addr in range(4):
            out.ctx(column, 0, 0, 1, addr, 0, [0] * 8)
    out.barrier()

    out.config(0x5, widths)
    seam_group_disabled(out, rng)
    out.error_poll()

    out.add(op=OP_END)
    if len(out.records) > MAX_RECORDS:
        raise RuntimeError(f"{len(out.records)} records, the bench holds {MAX_RECORDS}")
    return out


def seam_group_disabled(out, rng):
    """Columns 1 and 3 disabled: every seam side of columns 0 and 2 counts as missing."""
    for column in (0, 2):
        for code in (pinnacle.RW_SEAM_WEST, pinnacle.RW_SEAM_EAST):
            out.row_write(column, rng.randrange(3), code, rng.randrange(128), 0, 1,
                          seam_word=rng.randrange(pinnacle.SEAM_WORD_MAX + 1))
        for code in (pinnacle.LR_SEAM_WEST, pinnacle.LR_SEAM_EAST):
            out.lr_read(column, rng.randrange(3), code, rng.randrange(128), 1)
    out.barrier()


def main():
    parser = argparse.ArgumentParser(description="Write the replayed bench cases from the model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="tests/cases/cases.hex")
    arguments = parser.parse_args()
    out = generate(arguments.seed)
    path = pathlib.Path(arguments.out)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(out.records) + "\n")
    print(f"{path}: {len(out.records)} records, {out.reads} checked reads, seed {arguments.seed}")


if __name__ == "__main__":
    main()
