Sixth pass: make signoff from a clean checkout, and the bench's reset survivors
==============================================================================

This pass runs the whole build and sign-off once, uninterrupted, from a
clean checkout, and reopens the mutant survivors that earlier passes had
judged unobservable by reading.

Uninterrupted make signoff (211591a)
------------------------------------

A fresh clone of 211591a in a scratch folder, with an empty build folder,
ran ``make -j3 signoff THREADS=4`` under ``env -i`` with only ``PATH``,
``PDK_ROOT``, ``PYTHON_EXE``, ``FLOW_HOME`` and an empty ``HOME`` set. It
started at 16:40:54 and ended at 19:38:01 (2 h 57 min) with exit status 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to GDS
     - Sign-off
   * - ``gre_tile``
     - 16:40 to 17:08 (routing 23 min)
     - ``SIGNOFF PASS``, 27 checks, ``record`` 17 of 17
   * - ``gre_gather``
     - 16:40 to 17:46 (routing 58 min)
     - ``SIGNOFF PASS``, 27 checks, ``record`` 17 of 17
   * - ``giau_gre``
     - floorplan at 17:48, tree stage at 17:58, GDS at about 19:12
       (routing 67 min)
     - ``SIGNOFF PASS``, 29 checks, ``record`` passed

The own checks then passed: scan shift at all three levels (800, 800 and
4,800 bits), the four-state reset simulation, flat timing in both modes at
SS and FF, and the layout targets. Every figure came out as recorded. Flat
timing read clk from 518.4 to 592.0 ps at SS (skew 73.6 ps) and 335.8 to
403.0 ps at FF, setup +27.2 ps at SS and hold +5.3 ps at FF. The top's
sign-off read setup +34.3 ps (SS), hold +12.8 ps (FF), IR drop 0.99% and
138.55 mW.

The results are the recorded ones byte for byte, compared by MD5 against the
build folder that made the records:

.. list-table::
   :header-rows: 1

   * - File
     - MD5, both builds
   * - ``giau_gre/5_cts.odb``
     - ``8f13b0ba70ce03c2666109ae36ae5e58``
   * - ``giau_gre/6_final.def``
     - ``3b1d0d08a03c6f01b39c722a85ef5b40``
   * - ``giau_gre/6_final.v``
     - ``82ff39bfd94e76ce7a71c7b248edc964``
   * - ``gre_tile/6_final.def``
     - ``b3813a0e276504852b4da72c6726be2b``
   * - ``gre_gather/6_final.def``
     - ``4f75bd3855d40a3effa06c4fc5c2b09a``

Clock nets on M2 and M3
-----------------------

The routing stage gives clock nets M4 to M7 (``set_routing_layers -clock``),
yet the fifth pass saw part of a clock net routed on M2 and M3. The global
router applies the clock range only to clock nets that drive no register
(OpenROAD ``GlobalRouter::getNetLayerRange``, which tests
``isNonLeafClock``). A leaf net, which drives register clock pins, gets the
signal range M2 to M7. The routed top of this run shows exactly that split:

.. list-table::
   :header-rows: 1

   * - Clock nets
     - Wire (um)
     - On M2 and M3
   * - Nets that reach a ``CLK`` pin (registers and clock gates)
     - 11,427
     - 7,735 (68%)
   * - Other clock nets (tree trunk, partition and SRAM clock pins)
     - 4,130
     - 308 (7%, pin access)

Sign-off and flat timing read these wires from the extracted parasitics, so
the balance and the slack already include them. No change was made.

Mutant survivors
----------------

The seven survivors of the mutant run had been judged unobservable by
reading. A formal comparison of the crossing FIFO against a changed copy
(``checks/fifo_reset_equiv``) showed one of those arguments wrong: with the
read stop flag inverted after the write side's synchronizer, a second reset
that starts before the read half restarts from the first one leaves a word
in the FIFO that is read out after it. ``reset_fab`` now sweeps exactly that
case and catches the survivor (13bbb8c). Of the other six, three were
proved invisible at the ports with ``sby``, and one is never reached by
proved invariants and an argued bound. runs/mutants.rst
lists each outcome, and the own checks document gives each proof's
assumptions.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run --only bench,mutants,coverage``, bench of 13bbb8c
     - 28 of 30 and 16 of 20 mutants (was 27 and 16), bench 15 of 15 items,
       coverage 3 of 3, throughput 91.1%
   * - ``checks/fifo_reset_equiv``
     - PASS: cleared flag held at 1 proved (about 110 s), inverted stop flag
       refuted
   * - ``checks/tile_bypass_proof``
     - PASS: lemma 281 s and 18 s, pair 1,000 s (``abc pdr``), the two runs
       without an assumption fail
   * - ``checks/gather_proofs``
     - PASS: index queue 71 s and 329 s, slot invariants 334 s and 255 s
       (``smtbmc`` with Z3), the two bad inputs fail

At the final commits
--------------------

The bench, the proofs and the records came after 211591a; none of them is
an input of the physical stages. In the same folder, ``make -j3 signoff
THREADS=4`` at dd8a936 found every stage current and ran only the three
sign-off runs and the own checks. The tile and the gather passed, and the
top failed two items:

::

    FAIL  levels       0 of 2 items passed
            fail gre_tile: no run of its own has judged this GDS
            fail gre_gather: no run of its own has judged this GDS
    FAIL  record       17 of 18 items passed
            fail power_mw: 14.031, recorded as 138.55 (within 2.77)

The top's run reads each partition's own report, for its levels check and
for each copy's power, and every run empties its folder first. With the
layouts current, make started the three runs together, so the top read the
partitions' folders while they were being rewritten. In the first run the
top's GDS came an hour after the partitions' runs, so the race did not show.
The top's sign-off now waits for the partitions' (3ef308c). The same folder
then gave, at 3ef308c, in 42 minutes (21:52:43 to 22:34:59) and with exit
status 0: ``SIGNOFF PASS`` at all three levels, ``record`` 17 of 17, 17 of 17
and 18 of 18 (the top's power 138.55 mW again), and scan shift, four-state
reset, flat timing and targets PASS.

CI (``.ci/run`` from a clean clone with an empty HOME) failed at dd8a936 on
the FIFO proof alone, whose script passed sby a relative path; with the path
made absolute (58486e8) it passed in 816 s.
