======================================
Zhytomyr-SCH Design Review of the Plan
======================================

1 Scope
=======

The architecture plan was reviewed before design work by reviewers who had no
part in it and who received only the requirements and the plan. Each fault
below was shown with a concrete failing case. A second set of cases came from a
later reading of the plan and the requirements, and further faults were found
while the specification was written. No requirement was relaxed for any fix.

The column "Cover" names the testbench run (``+test=NAME`` of ``msched_tb``),
the ``signoff`` check or the project script that shows the case. Entries marked
"planned" belong to a stage of the flow that has not been run yet.

2 Faults Found Before Design
============================

The faults found by the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Word 17 reached staging one edge after the matrix copy, so inputs 14
       and 15 were matched with the previous report's weights for another OM,
       and a fault in word 17 came too late to zero the matrix.
     - High
     - Ungated input register at the tile edge, staging at +3, copy at +4
       timed from ``slot_start`` through the same pipeline, match from +5.
     - ``consecutive`` (new weights for every input in every report),
       ``framing`` (fault in word 17 only)
   * - R2
     - Port weights were reported for the module grant of the previous slot,
       one slot earlier than the requirement's "granted two slots earlier".
     - Medium
     - Report r carries weights for g(r-3), the grant of the message of slot
       r-2. The grant formatter keeps six module grants.
     - Every vector run: the generator acts as traffic manager with this rule,
       and the OM field of every grant byte is compared.
   * - R3
     - With all weights equal, a lowest-index tie order matched 11 pairs in 4
       iterations.
     - Medium
     - First-iteration ties go to the candidates, later ties to a leaf order
       that starts at the tree's own index.
     - ``equal_weights`` (16 pairs), ``workload`` (mean match size)
   * - R4
     - The module match of report r overlapped words 0 to 4 of report r+1,
       which rebuild the same sums.
     - Medium
     - ``mod_match`` works on its own copy of the sums, taken with word 5.
     - ``consecutive`` (module weights reversed between reports)
   * - R5
     - Scan ports were timed on internal divided clocks with no clock or
       phase at the boundary, and the divider had no defined start state.
     - High
     - Outside the test modes every ``clk`` edge returns the sequencer to
       S0, and
       ``scan_clk0_out`` and ``scan_clk3_out`` forward the group clocks.
     - ``testmode`` (first edge raises ``scan_clk0_out``); shift and capture
       timing in ``signoff`` at the tile (run 010) and on the routed top
       (run 016: before its ECO shift met and capture hold missed by 63.0 ps
       at SS, since the project's test-mode sessions had timed on ideal
       clocks; after the ECO, whose test-mode sessions propagate the clocks,
       both modes met at every corner, again in run 017); gate-level scan
       simulation from a functional state (runs 008, 009) and on the routed
       top after its ECO (runs 016 and 017, ``scripts/scan_shift_sim.py``)
   * - R6
     - A capture closed all lockup latches on their pre-capture bits, and
       switching ``scan_en`` with 50% duty clocks raised clocks of four tiles.
     - High
     - Lockup latches are transparent while ``scan_en`` is low, and each
       group clock in the test modes is a flip-flop output (see S1).
     - ``testmode``; gate-level scan load, capture and unload through all 36
       latches of the placed top (run 009) and of the routed top after its
       ECO (runs 016 and 017); the routed top's chains cross groups only
       through the 36 latches (``scripts/check_chains.py``, runs 016, 017)
   * - R7
     - Staging flops behind 12 clock gates sat directly on the ``wld_data``
       port paths, beyond the port-register arrival rule.
     - Medium
     - Ungated ``wld_*`` input register and ungated ``pm_*`` result register
       at the tile edge.
     - ``signoff`` clocks check at the tile (run 010); port registers within
       12 ps of the mean in ``scripts/clock_tree.tcl`` on the tile
   * - R8
     - In the test modes a tile's ring flops had their own tree, about 170 ps
       early against the core flops of the same group.
     - Medium
     - Ring flops run on their group clock through a clock mux and are
       balanced with that group's tree.
     - ``scripts/clock_tree.tcl`` in shift and capture on the tile (33.3 ps
       with the ring flops counted); hold in ``signoff`` at the tile (run 010);
       on the routed top, shift and capture hold met at every corner and
       sign-off's clocks check passed (18 of 18 items) after the ECO (run
       016); flat over both levels (run 016, ``scripts/flat_timing.sh``),
       every group clock's skew in shift and capture, ring flops included,
       is at most 91.6 ps at SS (run 017: 81.1 ps)
   * - R9
     - The first match after a core reset read unwritten staging, and the
       seed carried the unknown value on.
     - Medium
     - Staging-loaded flag cleared by reset, zero matrix without a clean
       report, seed registers reset.
     - Icarus four-state run ``tb/xcheck_tb.sv``; ``reset_core``
   * - R10
     - The divider branch added 99 to 130 ps to shift insertion, which broke
       700 ps.
     - High
     - Functional insertion planned at 560 ps, divider and its cells in LVT.
     - ``scripts/clock_tree.tcl`` in all modes on the tile (260 ps at SS); the
       top's first tree misses 600 ps (run 009); flat over both levels on the
       routed top (run 016, ``scripts/flat_timing.sh``): clk 508.8 ps and the
       shift clocks at most 656.6 ps at SS, within 600 and 700 ps (run 017:
       509.8 and 662.4 ps)
   * - R11
     - The top's IR-drop run could take a tile's shift-mode power for the
       functional case.
     - Medium
     - Tile runs named by mode, each top run reading the tile report of its
       own mode.
     - Runs named ``msched_tile-func`` and ``msched_tile-shift`` (run 010);
       each top run reads ``build/signoff/msched_tile-$power/report.json``
       through ``[[macro]] report``; the top's functional run counted each
       tile at the 7.518 mW of ``msched_tile-func`` and its shift run at the
       5.560 mW of ``msched_tile-shift`` (run 016: 81.3 mW and 50.5 mW for
       the top, IR drop 1.39% and 0.62%)

3 Cases From the Second Reading
===============================

The cases of the second reading are listed below. Each held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - Inputs 2 and 3 both report 63 for the same port. The seed pair of input
       2 won every first-iteration tie, so input 3 was never served. A 4-bit
       LFSR also never produced the pairing g XOR 0.
     - Medium
     - The pairing candidate wins first-iteration ties in both trees, and L is
       taken from the low bits of a 16-bit maximal LFSR, so zero occurs.
     - ``equal_weights`` (saturated seed case: input 3 is served)
   * - C2
     - After a capture, group 1 shifted before group 0. The latch after group
       0 then passed the same bit twice, and the responses of group 0 arrived
       one bit late.
     - High
     - After a capture, groups 1 to 3 do not rise until group 0 has shifted,
       so every round runs in the order 0, 1, 2, 3.
     - ``testmode`` (order of ``scan_clk0_out`` and ``scan_clk3_out`` after a
       capture); gate-level scan unload (planned)
   * - C3
     - The module match had no tie rule. A fixed order let one of two IMs
       with equal sums win every slot.
     - Medium
     - Module-match ties follow an index p = r mod 8 that starts at zero after
       a core reset and advances every slot.
     - ``equal_weights`` (module-tie case: both IMs are served)

4 Faults Found While Specifying and Implementing
================================================

The faults below were found in the plan while the specification was written
and the levels were first placed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The plan's group clocks in the test modes came from ``scan_en`` selecting
       between 50% duty phases. Every state has two phases high, so entering
       the test modes with ``scan_en`` high raised groups 2 and 3, and raising
       ``scan_en`` after a capture could raise groups 0 and 3.
     - High
     - Each group clock in the test modes is the output of its own flip-flop
       in ``clk_gen``, and a capture starts with one edge that lowers all
       group clocks.
     - ``testmode``
   * - S2
     - The tiles are one hardened block, so a ring node address cannot be a
       parameter of the tile.
     - Medium
     - Nodes are addressed by a hop count that each node decrements.
     - ``ring_config``
   * - S3
     - A ring reset returned the configuration registers to their defaults,
       but the core loads configuration only on an update toggle, which a
       reset need not change.
     - Medium
     - The update flag of every node toggles once when the ring leaves
       reset.
     - ``reset_ring``
   * - S4
     - The plan's module match compared 10-bit sums inside each 2-cycle
       iteration and took the sums across the spine in the cycle that formed
       them. Placement of the top missed 1.111 ns at SS by 812 ps on 738
       endpoints of ``mod_match``.
     - High
     - The sums are registered in their column, copied one cycle later, and
       the pairwise order of every two IMs at each OM and every two OMs at
       each IM is stored once per match. An iteration is then an AND-OR
       selection of one cycle, and g(r) is final at E(r,16).
     - Top placement (run 005); every bench run, since the ports see no
       change

5 Review of the Changed Clock Tree and Port Crossings
=====================================================

The changes to the top's clock tree and port crossings in section 9 of the
specification (run 018) were checked in a separate reading that started
from the requirements and the changed specification alone. That reading
assumed cell and wire figures that the documents did not give. Its findings
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - A report crossing of 200 um on M7, driven by the budgets' BUFx2, was
       estimated at about 350 ps of slew at the port buffer with an assumed
       4 kOhm driver and 12.5 Ohm/um, against 320 ps at SS.
     - High
     - The driver is the chip's, and no row lies under the crossing, since
       the tiles sit on the core's edges. The case held on global-route
       parasitics: port buffers that placement had pulled up to 56 um along
       the spine left a jog below M7, and crossings read up to 646 ps. The
       port buffers are now fixed beside their pins, so that each crossing
       runs straight up its M7 track (135.8 um), and the worst then read
       269.9 ps (run 018). After routing, the detailed router took the
       crossings up the tiles' unobstructed rims on M3 instead of M7, and
       183 pins read up to 0.4535 ns at SS (run 020). With the rims
       obstructed and no M3 or M5 beside the tiles, every crossing runs on
       M7, and 4 pins read up to 0.3324 ns, on crossings that jog into a
       channel (run 022). With the pins spread over the whole half column
       and an M7 global-route adjustment of 0.05, none is over the limit,
       and the worst reads 0.3181 ns at SS (run 024).
     - Sign-off electrical check of the rebuilt top, slew at SS (run 024,
       passed)
   * - D2
     - The top's ring registers in the test modes could lead group 0's other
       registers by about 380 ps if the mux's test input were taken near the
       group clock mux.
     - Medium
     - The plan now names the tap point: the west half of group 0's trunk,
       ahead of the column taps. Run 017's flat clock check read all
       15,774 scan_clk0 registers, ring registers included, within 81.1 ps
       at SS.
     - Flat clock check per group clock (``scripts/clock_tree.tcl``)
   * - D3
     - With a minimum input delay equal to the maximum, a report input needs
       no hold delay; with hold cells of 165 ps behind a slow crossing, setup
       at SS was estimated about 44 ps short.
     - Medium
     - Section 10 now states the minimum input delay (0 ps from the mean
       register arrival of ``clk``). Hold delay sits behind the port buffer
       at a fast slew: the tree step's database read ``rpt_data[1005]`` at
       +223.6 ps setup at SS and +43.3 ps hold at FF (run 018).
     - Sign-off slack, setup at SS and hold at FF
   * - D4
     - Section 10 gave no driving cell, output load, minimum input delay,
       clock slew limit or test-mode tap for the ring clock mux.
     - Low
     - Added to sections 9 and 10.
     - None needed

The reading also worked cases that did not fail: the short crossings, the
grant crossings into 5 fF, hold at FF with the stated minimum delay, the
``ring_clk`` feeders' stage delay and slew, the ring ports' budget, the
drift of the ring balance from SS to FF, the mirrored tiles on one feeder,
shift insertion with the added leaf buffer, the asynchronous ring crossings
with the added ring delay, and the M7 tracks over a tile.

6 State of Each Entry After Run 024
===================================

Each entry's cover as it stood after run 024 (``make signoff`` from a clean
checkout at ffe57f6, SIGNOFF PASS at both levels in both power runs, and
``make checks`` passed) and the CI run of ffe57f6 (13 steps passed, 0
failed, fresh clone with an empty home folder). The bench tests named in
the cover columns run in CI's bench step and in the ``bench`` check of
every sign-off run of run 024 (14 of 14 items passed at the top).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Ref
     - State
     - Evidence after run 024
   * - R1 to R4, R9, C1, C3, S2, S3
     - closed
     - bench tests of their cover column in CI at ffe57f6 and in sign-off's
       ``bench`` check (run 024); the four-state run of R9 in CI's
       ``xcheck`` step
   * - R5, R6, S1, C2
     - closed
     - ``testmode`` in the bench; shift and capture timing met at every
       corner in sign-off (run 024, setup +491.6 ps at SS, hold +8.2 ps at
       FF); gate-level scan load, capture and unload of every chain at both
       levels passed (run 024), through all 36 latches at the top
   * - R7
     - closed
     - sign-off's clocks check passed at both levels (run 024, port-register
       skew of clk 17.7 ps at SS against 55.6 ps); the flat port-register
       offsets of every tile are listed in run 024's flat clock log
   * - R8
     - closed
     - tile skew 33.3 ps at SS with the ring flops; flat scan_clk0 skew on
       the routed top 79.3 ps at SS in shift and capture, scan_clk1 to
       scan_clk3 at most 60.7 ps (run 024)
   * - R10
     - closed
     - flat insertion at SS: clk 516.1 ps (600 ps), shift clocks at most
       664.4 ps (700 ps), run 024
   * - R11
     - closed
     - each top run read its own mode's tile report: functional 83.7 mW,
       IR drop 1.41%; shift 50.5 mW, 0.62% (run 024)
   * - S4
     - closed
     - top setup +62.4 ps at SS in sign-off (run 024)
   * - D1
     - closed
     - no slew pin over 0.32 ns at any corner; worst crossing input
       0.3181 ns at SS, a margin of 1.9 ps (run 024)
   * - D2
     - closed
     - flat scan_clk0 skew, ring registers included, 79.3 ps at SS (run 024;
       100.8 ps in run 022, before the far register's leaf buffer was
       placed on the register, run 023 record)
   * - D3
     - closed
     - setup +62.4 ps at SS and hold +5.9 ps (+7.0 ps at FF) in sign-off;
       flat hold across the tile boundary +6.8 ps at FF (run 024)
   * - D4
     - closed
     - specification sections 9 and 10
