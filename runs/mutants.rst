Surviving mutants
=================

The sign-off command draws 30 mutants over all the RTL and 20 more in control logic at each level,
and the bench must catch 26 and 14 of them. At the RTL freeze (6ce5a78) both levels passed, with
seven survivors between them. We answered each survivor with a check derived from the interface
document where one could be derived, and kept the RTL as frozen. Every figure below is for the RTL
at 6ce5a78, from ``signoff run CONFIG --only lock,design,bench,mutants,coverage -j 3``.

=============================== ================== ================== ==================
Mutants caught                  Bench at freeze    Bench of 0fcaf1a   With the read-hold
                                                                      check
=============================== ================== ================== ==================
tile_column, all                28 of 30           29 of 30           29 of 30
tile_column, control            17 of 20           18 of 20           19 of 20
tile_column, survivors          5, 14, 92, 99, 105 5, 99, 105         5, 105
pinnacle_ctx, all               29 of 30           29 of 30           29 of 30
pinnacle_ctx, control           19 of 20           20 of 20           20 of 20
pinnacle_ctx, survivors         26, 101            26                 26
=============================== ================== ================== ==================

The bars are 26 of 30 and 14 of 20, so both levels passed throughout. Coverage stayed at 100% of
lines and branches in ``tile_column`` and 99.2% and 99.7% in ``pinnacle_ctx``. The read-hold check
adds 136 core cycles to ``+test=pixel`` (8,759 to 8,895), and the bench keeps its twelve runs.

Caught by new checks
--------------------

Each check was seen to fail on its own mutant in the sign-off mutant runs, and passes on the RTL.

* Survivor 14 (``write_gather.sv:421``, bit 8 of the CDEF gather's second-word lookup mask stuck
  at 1) makes a read take sample 8 of the second word of its window from a gather entry that does
  not hold it. The check in ``+test=order`` leaves one sample of a word in the gather buffer behind
  up to three other partly written words, after four partly written words of 0x2AA have passed
  through the entries, and reads the word at every offset. The entry's unwritten samples then differ
  from the SRAM's 0x155::

     ERROR 6396.5 ns, cycle 6396: column 0 cdef read accepted in cycle 6391 (row 1 x 489 left 0)
     returned ...aa9555555555555555553c15555555, expected ...555555555555555555553c15555555

* Survivor 92 (``write_gather.sv:227``, the term for a beat that needs no new entry stuck at 0 in
  the stripe gather's write ready) makes a beat that only adds to pending entries wait for two free
  entries. Two rows written in turn in beats of eight, offered every cycle, must be taken at one
  beat a cycle from the 21st beat, by the throughput rule of the row write port (Pinnacle-CTX
  interface, Row write port)::

     ERROR 6598.5 ns, cycle 6598: column 1 beat pattern 5 on the stripe buffer: the last 40 beats
     offered every cycle took 46 cycles

* Survivor 101 (``write_gather.sv:311``, the idle count of a stripe gather entry never counting
  up) stops a partly written entry that no beat touches from leaving on its own. The pattern
  interleaves two rows at unaligned positions behind four partly written words of other rows that
  were left without a flush::

     ERROR 6700.5 ns, cycle 6700: column 1 beat pattern 6 on the stripe buffer: the last 40 beats
     offered every cycle took 79 cycles

* Survivor 99 (``write_gather.sv:434``, ``drain_wait`` of the CDEF gather stuck at 1) holds the
  read port every second cycle whenever fewer than two entries are free, even with no complete entry
  waiting for its bank. The Pinnacle-CTX interface (CDEF and restoration read ports) allows held
  cycles only while a complete entry waits with fewer than two entries free, or while a partly
  written entry waits for its fill, and otherwise asks for one read a cycle with the response ready
  high. The check in ``+test=pixel`` adds beats of one sample in turn to three words of one row, so
  that three entries stay partly written and none is complete or filled, while 24 reads of another
  row of the same buffer are offered every cycle. Each read must be accepted in the cycle it is
  first offered. It runs on both read ports::

     ERROR 7300.5 ns, cycle 7300: column 0 CDEF reads offered every cycle beside three partly
     written words: 24 requests took 43 cycles, expected one a cycle

  The mutant lies in the CDEF gather only. To see the restoration half fail as well, we built the
  bench in a scratch build against a copy of the gather buffer with ``drain_wait`` tied to 1 in
  both instances, with the repository's RTL unchanged. All eight column and port cases failed, the
  stripe ones with 24 requests in 42 cycles, and nothing else in the run failed.

Survivors left
--------------

No statement of the interface document tells these three mutants from the RTL, so no check can be
derived for them.

* Survivor 5 (``seam_port.sv:135``, the reset of ``u_seam.read_last_q`` lost). The register is
  loaded by every seam read that leaves the partition, so after a core reset it differs only until
  the first seam read and only while ``seam_*_rd_valid`` is low. The interface gives
  ``seam_*_rd_last`` a meaning only with a seam read, and the seam pins are inside the top, so no
  top pin shows it.
* Survivor 105 (``read_path.sv:125``, bit 3 of the CDEF tail's beat distance stuck at 1). A read in
  the tail of the CDEF input stage is then never marked as ordered, and is judged again from its
  stamp once it moves to the head. The ordered flag matters only when a head waits behind a closed
  seam side while later beats move the count by eight or more. The CDEF port has no seam reads, so
  nothing holds its head that long and the mutant has no effect there.
* Survivor 26 (``write_gather.sv:253``, entry 1's fill in flight not counted as leaving in the
  stripe gather of column 1). A beat with no room can then send a second partly written entry to be
  filled while entry 1 is still being filled. Both entries leave with their stored samples kept, so
  only the speed of rows written in turn changes. The interface states that such rows are accepted
  at less than one beat a cycle and gives no bound.

Not checked
-----------

* The read-hold check covers a case whose held conditions are known to be false from the stimulus.
  The bench cannot see the gather entries, so it does not check in general traffic that a held
  cycle comes only under the stated conditions, or that held cycles are at most one in two.
* The restoration half of the read-hold check failed only on the scratch copy above, because no
  mutant of the stripe gather's hold was drawn.
* Gate-level simulation was not rerun with the new check. The mutant draw is the default seed only.

The draws after the freeze
--------------------------

The draw follows the netlist, so each RTL change after the freeze drew new mutants. Both levels
pass at both commits (``signoff run CONFIG --only lock,design,bench,mutants,coverage -j 4``):

===================== ============================ ============================ =======================
Level, commit         All                          Control                      Survivors
===================== ============================ ============================ =======================
tile_column dcd00f4   26 of 30                     18 of 20                     5, 11, 12, 24; 94, 104
tile_column afc66b7   29 of 30 (2 proved equal)    19 of 20 (1 proved equal)    5; 104
pinnacle_ctx dcd00f4  29 of 30                     18 of 20                     27; 92, 107
pinnacle_ctx afc66b7  29 of 30                     20 of 20 (2 proved equal)    27
tile_column 5db9738   28 of 30 (2 proved equal)    19 of 20 (1 proved equal)    5, 29; 105
pinnacle_ctx 5db9738  29 of 30                     20 of 20 (2 proved equal)    27
===================== ============================ ============================ =======================

The 5db9738 draw ran with the bench of the seam deadlock and power-up record
(runs/seam_deadlock_powerup.rst). Its survivors 5, 105 and 27 are the ones above. Survivor 29 is
new:

* 29 (``read_path.sv:158``, the reset value of ``u_lr_read.tail_ordered`` inverted). The flag is
  written with 0 in every cycle that loads the tail, and it reaches the head only when a valid tail
  moves there, so its value from reset is never used. The tool's equivalence step did not settle
  it, and no port can show it, by reading of the RTL.

At afc66b7 the survivors are the release's: 5 and 104 are the earlier 5 and 105, and 27 at the top
is the earlier 26, with the reasons given above. The other survivors of the dcd00f4 draw change
nothing that a port can show, by reading of the RTL unless stated:

* 11 (``sample_position.sv:39``, bit 1 of ``quarter`` stuck at 0 in the comparison for
  ``3'b100``). The case then also matches ``3'b110``, which never occurs, since ``quarter`` is
  the remainder of a division by three (0 to 2) followed by one bit.
* 12 (``sram_64x256.sv:11``, address bit 1 of the context bank inverted at the macro). The bank is
  a single-port SRAM, so reads and writes move together and the words only change places.
* 24 (``write_gather.sv:407``, bit 1 of an entry's start position stuck at 0 in the lookup). The
  start position is a word index times twelve, so its two lowest bits are always 0.
* 94 (``read_path.sv:151``, bit 1 of the CDEF head's kind stuck at 0). That bit is the west seam
  kind, which the CDEF port's decode ties to 0.
* 92 (``read_path.sv:163``, the restoration head's ordered flag never set while the head waits).
  The flag is read only through ``head_in_order``, and a pixel head issues in the cycle in which
  that is 1, so no pixel head waits with the flag set. A read that waits behind a closed seam side
  waits in the tail, with the tail's flag. A model of the input stage with the mutant's flag beside
  the real one, whose free inputs cover more than the design allows, kept both issues equal in
  every cycle under a PDR proof and a bounded check to depth 40. Two deliberately wrong flags
  failed it at steps 4 and 5. The model was a scratch file and is not in the repository.
* 107 (``read_path.sv:357``, ``!s2_seam`` stuck at 1 in the stage-3 gate's enable). The gate then
  also opens for seam reads. Stage 3's registers are written again by the next pixel read before
  any of them is used, so only the clock's activity changes.
