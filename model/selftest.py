import sys

from . import cases
from . import pinnacle


def check(name, seen, expected):
    if seen != expected:
        raise AssertionError(f"{name}: model gives {seen!r}, worked value {expected!r}")
    print(f"ok  {name}")


def width_limits():
    check("luma limit of width 1001", pinnacle.width_limit(1001, False), 1001)
    check("chroma limit of width 1001", pinnacle.width_limit(1001, True), 1002)
    check("chroma limit of width 1535", pinnacle.width_limit(1535, True), 1536)
    check("limit of width 2047", pinnacle.width_limit(2047, False), 1536)
    check("limit of width 0", pinnacle.width_limit(0, True), 0)


def memory_map():
    # CDEF row 1, x = 30: word 2, sample 6, bank E at 64 + 1, bits 69..60 across both macros
    place = pinnacle.locate("cdef", 1, 30)
    check("cdef row 1 x 30", (place["word"], place["sample"], place["bank"], place["address"], place["bits"], place["macros"]),
          (2, 6, "E", 65, (69, 60), ["hi", "lo"]))
    place = pinnacle.locate("stripe", 6, 1535)
    check("stripe row 6 x 1535", (place["word"], place["bank"], place["group"], place["address"], place["macros"]),
          (127, "O", 1, 191, ["hi"]))
    place = pinnacle.locate("cdef", 3, 0)
    check("cdef row 3 x 0", (place["bank"], place["address"], place["macros"]), ("E", 192, ["lo"]))
    check("realign x 18 count 12", pinnacle.realign(18, 12),
          {1: [(6, 0), (7, 1), (8, 2), (9, 3), (10, 4), (11, 5)], 2: [(0, 6), (1, 7), (2, 8), (3, 9), (4, 10), (5, 11)]})


def context_bank():
    model = pinnacle.Pinnacle()
    model.apb_write(pinnacle.CTRL, 1)
    fields = [0x11111111 * (index + 1) for index in range(8)]
    model.ctx(0, 1, 0, 5, 0x0F, fields)
    check("update of fields 0..3 then read", model.ctx(0, 0, 0, 5, 0, [0] * 8), fields[:4] + [None] * 4)
    model.ctx(0, 1, 0, 5, 0xF0, [0xAAAAAAAA] * 8)
    check("second update keeps fields 0..3", model.ctx(0, 0, 0, 5, 0, [0] * 8), fields[:4] + [0xAAAAAAAA] * 4)
    model.ctx(0, 1, 0, 9, 0xFF, [0xFFFFFFFF] * 8)
    model.ctx(0, 1, 0, 9, 0xFF, [0x55555555] * 8)
    check("rewrite with fewer ones", model.ctx(0, 0, 0, 9, 0, [0] * 8), [0x55555555] * 8)


def left_context():
    model = pinnacle.Pinnacle()
    model.apb_write(pinnacle.CTRL, 1)
    data = [0x100 + index for index in range(8)]
    model.ctx(0, 1, 1, 2, 0xFF, data)
    check("update goes to the write copy", model.ctx(0, 0, 1, 2, 0, [0] * 8), [0] * 8)
    check("read with sb_end still reads copy A", model.ctx(0, 0, 1, 2, 0, [0] * 8, sb_end=1), [0] * 8)
    check("after the swap copy B is read", model.ctx(0, 0, 1, 2, 0, [0] * 8), data)
    model.ctx(0, 1, 1, 2, 0x01, [7] * 8, sb_end=1)
    check("update with sb_end lands in A before the swap", model.ctx(0, 0, 1, 2, 0, [0] * 8), [7] + [0] * 7)
    check("read with both flags is served first", model.ctx(0, 0, 1, 2, 0, [0] * 8, sb_end=1, sbrow_end=1), [7] + [0] * 7)
    model.sequencer.clear()
    check("both flags clear both copies", model.ctx(0, 0, 1, 2, 0, [0] * 8), [0] * 8)
    model.ctx(0, 1, 1, 6, 0xFF, [3] * 8, sb_end=1)
    check("left address 6 uses word 2 and raises bit 3", (model.ctx(0, 0, 1, 2, 0, [0] * 8), model.errors[0]),
          ([3] * 8, 1 << pinnacle.ERR_LEFT_ADDRESS))


def pixel_rows():
    model = pinnacle.Pinnacle()
    model.apb_write(pinnacle.CTRL, 1)
    model.row_write(0, 3, 1530, 12, 0, list(range(1, 13)))
    check("row end drops six samples", model.cdef_read(0, 3, 1530), [1, 2, 3, 4, 5, 6] + [0] * 6)
    check("row end raises bit 0", model.errors[0], 1 << pinnacle.ERR_WIDTH)
    check("no wrap into row 0", model.cdef_read(0, 0, 0), [None] * 12)
    model.apb_write(pinnacle.WIDTH[0], 1001)
    model.row_write(0, 9, 996, 12, 1, list(range(1, 13)))
    check("odd width keeps the last Cr sample", model.lr_read(0, 5, 996), [1, 2, 3, 4, 5, 6] + [0] * 6)
    model.row_write(0, 4, 996, 12, 0, list(range(1, 13)))
    check("odd width on luma", model.lr_read(0, 0, 996), [1, 2, 3, 4, 5] + [0] * 7)
    model.row_write(0, 1, 24, 12, 0, [0x3FF] * 12)
    model.row_write(0, 1, 30, 3, 1, [0x155, 0x2AA, 0])
    check("partial rewrite keeps the other samples", model.cdef_read(0, 1, 24), [0x3FF] * 6 + [0x155, 0x2AA, 0] + [0x3FF] * 3)
    model.errors[0] = 0
    model.row_write(0, 14, 0, 12, 0, [1] * 12)
    model.row_write(0, 2, 0, 13, 0, [1] * 13)
    check("illegal row code and count are dropped", (model.cdef_read(0, 2, 0), model.errors[0]), ([None] * 12, 1 << pinnacle.ERR_ROW_CODE))
    check("illegal read row reads zero", (model.lr_read(0, 11, 0), model.errors[0] >> pinnacle.ERR_READ_ROW & 1), ([0] * 12, 1))


def seams():
    model = pinnacle.Pinnacle()
    model.apb_write(pinnacle.CTRL, 0x7)
    seam = model.seams[(0, "w")]
    check("a new row is open to the writer only", (seam.writer_may_go(), seam.reader_may_go()), (True, False))
    model.row_write(0, pinnacle.RW_SEAM_EAST, 5, 0, 0, 0x123456789ABCDEF)
    model.row_write(0, pinnacle.RW_SEAM_EAST, 6, 0, 1, 0x0FF)
    check("after rw_last only the reader may go", (seam.writer_may_go(), seam.reader_may_go()), (False, True))
    check("column 1 reads column 0's word", model.lr_read(1, pinnacle.LR_SEAM_WEST, 5), pinnacle.seam_samples(0x123456789ABCDEF))
    model.lr_read(1, pinnacle.LR_SEAM_WEST, 6, last=True)
    check("after lr_req_last only the writer may go", (seam.writer_may_go(), seam.reader_may_go()), (True, False))
    check("column 0 has no west neighbour", (model.lr_read(0, pinnacle.LR_SEAM_WEST, 5), model.errors[0]),
          ([0] * 12, 1 << pinnacle.ERR_SEAM_WEST))
    check("column 3 is disabled, so column 2 has no east neighbour",
          (model.lr_read(2, pinnacle.LR_SEAM_EAST, 5), model.errors[2]), ([0] * 12, 1 << pinnacle.ERR_SEAM_EAST))


def sequencing():
    model = pinnacle.Pinnacle()
    model.apb_write(pinnacle.CTRL, 0xB)
    model.ctx(0, 0, 0, 0, 0, [0] * 8, sbrow_end=1)
    check("column 0 ahead of column 1 waits", model.sequencer.may_accept(0, model.enables), False)
    check("column 1 behind may go", model.sequencer.may_accept(1, model.enables), True)
    check("column 3 has only a disabled neighbour", model.sequencer.may_accept(3, model.enables), True)
    model.ctx(1, 0, 0, 0, 0, [0] * 8, sbrow_end=1)
    check("column 0 goes once column 1 has caught up", model.sequencer.may_accept(0, model.enables), True)
    check("ROWS counts per column", model.apb_read(pinnacle.ROWS), (0x0101, False))


def register_file():
    model = pinnacle.Pinnacle()
    check("ID", model.apb_read(pinnacle.ID), (pinnacle.ID_VALUE, False))
    check("WIDTH2 reset", model.apb_read(pinnacle.WIDTH[2]), (0x600, False))
    check("unmapped 0x028", model.apb_read(0x028), (0, True))
    check("unmapped write 0xFFC", model.apb_write(0xFFC, 1), True)
    model.apb_write(pinnacle.ID, 0)
    check("ID ignores writes", model.apb_read(pinnacle.ID), (pinnacle.ID_VALUE, False))
    model.apb_write(pinnacle.CTRL | 1, 0xFF)
    check("CTRL at 0x005 keeps bits 3..0", model.apb_read(pinnacle.CTRL), (0xF, False))
    check("FRAME reads zero", model.apb_read(pinnacle.FRAME), (0, False))


def record_format():
    check("record width", len(cases.encode(op=cases.OP_END)), 160)
    check("column field", int(cases.encode(column=3), 16), 3 << 4)
    first = cases.generate(1).records
    check("generator is deterministic", cases.generate(1).records == first, True)


def main():
    for test in (width_limits, memory_map, context_bank, left_context, pixel_rows, seams, sequencing, register_file, record_format):
        test()
    print("model self-test passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
