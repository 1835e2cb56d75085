==========================================================
Run 023: Leaf Buffer of the Far Register, and Pin Script
==========================================================

1 Why
=====

Run 022's ``make checks`` failed the flat clock check at SS: skew of
``clk`` in func, and of ``scan_clk0`` in shift and capture, 100.8 ps
against 100 ps. The latest register was ``u_mod_match/tie_first[0]``
(535.9 ps, clock-pin slew 68.5 ps), the earliest a grant-tree register of
``u_tile0`` (435.2 ps). ``tie_first[0]`` is the one register that
``flow/top/tree_leaves.tcl`` moves off an inner tree net. Its own BUFx4
leaf buffer stood beside the inner net's driver, 42 um (Manhattan) from
the register, and the routed leaf net was 70 um long.

A top-only reading of run 022's routed top (OpenROAD, sign-off's SS
parasitics, the mean of early and late arrival as in the flow's clock
report) put ``tie_first[0]`` at 507.6 ps, behind the grant formatter
registers of module 6 (512.8 ps). The flat check, in OpenSTA, put it
at 535.9 ps. The two readings differ on this one long leaf wire; the cause
of the difference between the two programs was not traced.

2 Change
========

Commit ffe57f6: the register's own leaf buffer is placed on the register,
and the detailed placement after the tree legalizes it. The long branch is
then on the inner net, which a BUFx12 of the tree drives, and the leaf
net is short.

3 Trial
=======

The top's tree step (``do-cts`` of the flow's makefile, 4 threads) was run
again on a copy of the working build's placement (the 2c80e74 variant),
with the tile views of the working build. A scratch OpenROAD session read
``4_1_cts.odb`` of both runs at SS with placement estimates and the
functional SDC.

.. list-table::
   :header-rows: 1

   * - Tree step
     - Leaf buffer of ``tie_first[0]``
     - Its clock-pin slew
     - Its arrival
     - Latest ``clk`` register
   * - before (working build, tree_leaves.tcl of 4723eba)
     - 41 um from the register
     - 38.1 ps
     - 489.0 ps
     - 493.0 ps (``gen_module[1].u_rpt_rx``)
   * - after (ffe57f6)
     - 0.27 um above the register
     - 13.1 ps
     - 483.3 ps
     - 493.0 ps (the same)

The tree log's clock summary after the mode repair was the same within
0.1 ps: tile pins 238.5 to 244.4 ps, top registers at SS with mean
481.9 ps (481.8 before) and max 493.0 ps. The placement estimates read far
less than the routed leaf wire gave in run 022 (38.1 ps against 68.5 ps of
slew), so the trial shows the direction and not the routed figure. The
routed figure comes from the next clean ``make signoff``.

4 Pin script
============

Commit 18c0232 merged ``spread_pins_even`` into ``spread_pins`` (an
``-even`` option) in ``flow/top/pin_place.tcl``. A scratch session read
the working build's ``2_1_floorplan.odb``, whose pins the 2c80e74 script
placed, ran the new script over it, and compared every pin's layer and box
before and after: 0 of 1,618 pins moved. The old script gave 0 as well.
A copy of the new script without ``-even`` moved 1,543, so the comparison
can fail.

5 Derates in the tile's timing views
====================================

The views' SDC (``flow/tile/write_views.tcl``) keeps the specification's
derates (early 0.95, late 1.05), and the top applies its own to the
model's arcs, so a double count was a candidate cause of the tile's fast
model reading about 220 ps from ``clk`` to ``pm_port[39]`` where flat
timing reads 189.7 ps (run 022). A scratch copy of the script without the
``set_timing_derate`` lines wrote the fast view again from the working
build's routed tile: the ``pm_port[39]`` clock-to-output tables were equal
to the last digit with and without the derates (213.57 to 318.86 ps over
the seven loads). ``write_timing_model`` does not carry the SDC's derates
into the model, so they are not the cause, and the script is unchanged.
The gap stays open as a weakness of the model (one table per arc, no
input-slew index on the clock pin); the top's ECO still takes the tile's
early arcs at 0.85 in its hold repair.
