Pinnacle-CTX memory map
=======================

Each partition holds thirteen SRAMs and the top six. The pixel buffers use ``fakeram_256x64`` in
pairs: the ``lo`` macro holds bits 63..0 of a 128-bit word and the ``hi`` macro bits 127..64, so one
256x128 word of the original plan is now two macros at one address. No netlist names the withdrawn
256x128 shape.

Pixel words
-----------

A row word holds twelve samples. Sample k is in bits ``10k+9..10k`` and bits 127..120 are zero.
Sample position x of a row is in word ``w = x div 12``, sample ``x mod 12``. A 1,536-sample row is
128 words. Even words are in bank E and odd words in bank O, both at bank word ``w div 2``, so the
two words under any window of twelve samples are read in one cycle.

Chroma rows interleave Cb and Cr (Cb0, Cr0, Cb1, Cr1, ...), 1,536 samples a row.

CDEF row buffer
---------------

=========== ===================== ==================== ==============================================
Row         Content               Bank address         Macros (instance under ``u_cdef``)
=========== ===================== ==================== ==============================================
0           luma row y0-2         ``0 + w div 2``      E: ``u_ram_e0_lo``, ``u_ram_e0_hi``
1           luma row y0-1         ``64 + w div 2``     O: ``u_ram_o0_lo``, ``u_ram_o0_hi``
2           chroma row y0-2       ``128 + w div 2``
3           chroma row y0-1       ``192 + w div 2``
=========== ===================== ==================== ==============================================

Here y0 is the first row of the current superblock row. The plan's names ``cdef_e_lo``,
``cdef_e_hi``, ``cdef_o_lo`` and ``cdef_o_hi`` are these four instances.

Stripe-boundary buffer
----------------------

=========== ===================== ==================== ==============================================
Row         Content               Bank address         Macros (instance under ``u_lr``)
=========== ===================== ==================== ==============================================
0           luma row b-2          ``0 + w div 2``      group 0, E: ``u_ram_e0_lo``, ``u_ram_e0_hi``
1           luma row b-1          ``64 + w div 2``     group 0, O: ``u_ram_o0_lo``, ``u_ram_o0_hi``
2           luma row b            ``128 + w div 2``
3           luma row b+1          ``192 + w div 2``
4           chroma row b-2        ``0 + w div 2``      group 1, E: ``g_group1.u_ram_e1_lo``, ``..._hi``
5           chroma row b-1        ``64 + w div 2``     group 1, O: ``g_group1.u_ram_o1_lo``, ``..._hi``
6           chroma row b          ``128 + w div 2``
7           chroma row b+1        ``192 + w div 2``
=========== ===================== ==================== ==============================================

Here b is the first row below the next loop-restoration stripe boundary, in the plane's own rows.
Group 1 sits in the generate block ``g_group1`` of the stripe buffer. Group g is the plan's ``lr_e{g}_lo``, ``lr_e{g}_hi``, ``lr_o{g}_lo`` and ``lr_o{g}_hi``.

The row write port names these rows 0 to 3 (CDEF) and 4 to 11 (stripe rows 0 to 7). The
restoration read port names the stripe rows 0 to 7.

Above-context bank
------------------

One ``fakeram7_64x256`` (``u_ctx.u_bank.u_ram.u_macro``). Word w, field j (bits ``32j+31..32j``)
holds 4x4 column ``8w+j``. Words 0 to 47 cover a 1,536-sample tile (384 columns) and words 48 to 63
are spare storage that reads and updates reach like the others.

========== ======== =====================================================================
Bits       Field    Content (per 4x4 column)
========== ======== =====================================================================
31..0      column   partition, segment, transform-size, skip and coefficient contexts
========== ======== =====================================================================

The block does not interpret the bits of a field.

Left-context store
------------------

Flip-flops, two copies (A and B) of four 256-bit words. Word i, field j holds the left context of
4x4 row ``8i+j`` along the superblock's west edge (32 rows, 128 luma samples).

Seam buffers (top)
------------------

Boundary b (0 to 2) between columns b and b+1 has two ``fakeram7_128x64``:

============ ================================================ ============ ============
Instance     Content                                          Writer       Reader
============ ================================================ ============ ============
``seam{b}_w`` east-most three sample columns of column b      column b     column b+1
``seam{b}_e`` west-most three sample columns of column b+1    column b+1   column b
============ ================================================ ============ ============

The instances are ``u_seam{b}.u_ram_w.u_macro`` and ``u_seam{b}.u_ram_e.u_macro``.

============ ======================================
Word         Content
============ ======================================
0 to 63      luma rows 2n and 2n+1, n = word
64 to 95     Cb rows 2n and 2n+1, n = word - 64
96 to 127    Cr rows 2n and 2n+1, n = word - 96
============ ======================================

A seam word holds six samples in bits 59..0 and zero in bits 63..60. By convention samples 0 to 2
are row 2n from west to east and samples 3 to 5 row 2n+1. The block stores the word as written.
