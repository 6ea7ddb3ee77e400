Seam deadlock and power-up configuration
========================================

Two design faults were found after the layout of record (run 53). Both are in the design review's
table as VF4 and VF5. The RTL change of the first is commit 5db9738, and the second is mended in the
specification's reset lengths. Bench figures below are from ``signoff run CONFIG --only
lock,design,bench`` on the working tree of this record's commit and on a worktree of f0a70a2 (the RTL
before the change) with the same bench.

Seam deadlock under the usage rules (VF4)
-----------------------------------------

Columns 0 and 1 enabled, widths 1,536, a frame start given. Each column has a seam read of the
other's row 0 accepted at its restoration port, then a stripe read of row 0, and at its row write
port a stripe beat (``rw_row`` 4) and then its own seam word of row 0 with ``rw_last``. Both
columns keep the usage rule, since no seam write of row 1 is offered. On f0a70a2 nothing moved
again::

   ERROR ... seam reads ahead of stripe traffic in columns 0 and 1: transfers still pending 1000
   cycles after they were offered
   BENCH FAIL: 1 errors

The chain of waits: the seam word waits behind the stripe beat in the row write input stage, the
stripe beat waits until every restoration row read accepted before it has issued, the stripe read
waits behind the seam read (reads issue in order), and the seam read waits for its side, which
opens only once the neighbour's seam word of row 0 arrives. The neighbour waits the same way.

Fix. The restoration port holds ``lr_req_ready`` low while the read at the head of its input stage
is a seam read whose side is closed (``seam_waits`` in ``read_path``, made from registers only). No
read is then accepted behind a waiting seam read, a row beat waits only for row reads that can
issue, and the seam words behind it reach the top. The port's ready now goes to the pin through
the partition's side state as well. At run 55's placement the worst path to ``lr_req_ready``
started at ``u_seam.closed[0]`` (-33.5 ps with ideal clocks, before repair), and after the clock
tree's repair the partition's worst endpoint was elsewhere (-12.2 ps at ``u_rw.u_head_gate``).

Two bench tests were added, both written from the interface and integration documents:

* ``+test=seam_deadlock`` offers the sequence above, each port offering its next transfer once the
  previous one is accepted, and requires every transfer to finish within 1,000 cycles with the
  model's data.
* ``+test=seam_random`` runs 24 four-column frames of 8 superblock rows whose engines keep only
  the written rules (one last mark per side and row, row order, the usage rule). Half the rows use
  the pattern above, others put 2 to 4 beats ahead of the seam words or interleave at random. Each
  frame must finish within 10,000 cycles.

The sign-off command runs at most twelve bench runs, and the list already had twelve, so ``+test``
takes a comma-separated list and the seam entry is ``+test=seam,seam_deadlock,seam_random``.

=========================== ============================ ==============================
Run                         f0a70a2 (before)             5db9738 and this bench (after)
=========================== ============================ ==============================
``seam_deadlock``           fails (hangs, 1,000 cycles)  passes, 626 cycles
``seam_random``, 40 seeds   hangs on 40 of 40            passes 60 of 60, and 20 seeds
                                                         with random start states
bench under sign-off        15 of 16 items               16 of 16 items
=========================== ============================ ==============================

The change was reviewed against the requirements and the updated documents alone, and the review
found a case that the new hold stops (VF6). A column that offers the first seam read of row 1 on
one side ahead of its last seam read of row 0 on the other side has that last read refused while
the row 1 read waits, so the usage rule keeps its row 1 seam writes back and its neighbour waits
for them. The same happened before the change with two or more reads behind a waiting seam read,
since the input stage holds two. The usage rules now also ask that a column end its seam reads of
a row on both sides before it offers a seam read of the next row. The review's exhaustive search
of a small model (two columns, two rows, one word a row, kept outside the repository) found no
deadlock with both rules, and larger sizes did not finish. ``seam_random`` keeps both rules.

The old ``+test=seam`` passed on f0a70a2, because it keeps restoration row reads out of seam
traffic and never holds the next row's seam writes behind a last seam read.

Power-up configuration (VF5)
----------------------------

Both clocks at their rated periods from power-up, both resets low from time 0, ``core_rst_n``
released after 8 ``core_clk`` cycles and ``apb_presetn`` after 8 ``apb_pclk`` cycles, no APB
access. The core's configuration receiver captures in its first cycle out of reset whenever its
synchronized request is high. The APB side's request flop takes its reset on the third ``apb_pclk``
edge after the fall (up to 15 ns), while an 8-cycle core reset lets the receiver out about 13 ns
after the fall. So a request flop that powered up high was captured with the held word, which has
no reset, and columns ran under enables and widths that no transfer carried.

Fix. The minimum length of ``core_rst_n`` is 16 ``core_clk`` cycles (derived in the specification,
Clocks and resets), so the receiver leaves reset about 20 ns after the fall, after the request has
been seen low. The RTL is unchanged. Every bench run now powers up this way from a random start
state (``+verilator+rand+reset+2``), and checks that no port is ready from the sixth cycle after the
fall until ``CTRL`` is written. Every core reset of the bench is 16 cycles.

The four-state check (Icarus) takes an ``if`` on an unknown condition as false, so an unknown
request flop is never captured there. Its power-up case therefore starts the APB request flop at 1,
its worst power-up value, with the held configuration unknown, and runs both release orders.

=============================== ============================== ===========================
Check                           8-cycle core reset             16-cycle core reset
=============================== ============================== ===========================
Four-state check, core first    fails: 1,424 unknown control   passes (both orders)
                                outputs in 1,817 cycles, 356
                                port readies before ``CTRL``
Bench, 120 random start states  18 fail                        0 fail
Bench under sign-off            12 of 16 items (smoke, ctx,    16 of 16 items
                                seam and seq runs fail)
=============================== ============================== ===========================

The failing bench line with 8 cycles::

   ERROR 15.5 ns, cycle 15: column 0 ready 1111 in cycle 15 after power-up, before any write to CTRL

A core reset alone in mid-traffic (``+test=reset_core``) and in each of 48 cycles of a
configuration transfer (``+test=reset_both``) still ends with the programmed configuration, at 16
cycles.

Left open
---------

* Freedom from deadlock under the usage rules rests on the argument in the interface document, the
  bench's random frames and the review's small model, not on a proof at the block's size.

* The 16 cycles assume ``apb_pclk`` at its rated 5 ns from power-up. A slower APB clock at power-up
  needs a longer core reset, since the receiver still takes a request in its first cycle out of
  reset. The integration notes give the rule.
* With the APB clock at a fixed phase, the four-state check already passes at 12 cycles. The
  margin to 16 covers the phase and the synchronizer's lost cycle, by the derivation, not by a test
  at every phase.
