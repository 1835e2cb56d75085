=====================================================================
Run 027: Layout of the Register-Crossing Mend (stopped)
=====================================================================

1 Why
=====

The register crossings of ``top_csr`` and ``tile_csr`` were mended in the
RTL (commits 743fd9e, f540f8c and f1e18ee): the core loads configuration
only from its own copy, which the synchronized toggle loads; neither reset
touches the snapshot handshake except that a ring reset clears it; the
tile has a busy register that the ring reset clears, as the top has. The
RTL change needs a new layout of both levels and sign-off at both levels
in every mode. This run built both levels from an empty build folder and
was stopped, by the machine, before the top's sign-off runs had ended.

2 What was run
==============

``make signoff`` with the build folder empty, the layout inputs as at
6b95f9c (RTL as at f1e18ee). Stamped stages were redone where their
inputs changed during the run: the tile's CTS at b9ef36a, the tile's ECO
at df3de11 and 6b95f9c. Four faults of the tile flow were found on the
mended RTL and fixed on the way:

- ``flow/tile/cts.tcl`` (b9ef36a): the ring balance read a deficit of
  20.7 ps on parasitics that the previous round had left stale, and
  stopped at EST-0104. With the parasitics estimated again before each
  round the deficit read 6.3 ps.
- ``flow/tile/eco.tcl`` (df3de11): the routed tile had worst hold +1.6 ps
  at FF before the ECO, the hold list was empty, and ``report_checks``
  stopped at STA-0513. With nothing to repair the session now writes the
  database unchanged.
- ``flow/tile/eco.tcl`` (6b95f9c): the ring run of a scan chain had been
  stitched between the two stages of ``u_snap_request_sync``. The ECO joins
  such a pair again (3 nets rerouted, 0 DRC, chain check pass).
- ``flow/tile/scan_stitch.tcl`` (0f319d9): the stitcher no longer places
  the ring run right after a first synchronizer stage. This moves the
  tile's placement, so this run's tile is not the one that HEAD builds; a
  scratch clone at 0f319d9 passed ``make tile-place chain-check``.

The tile's outline followed the synthesized cell count to 67.229 x
132.298 um, which moved the top's bump feed points by 0.27 um:
``make bumps-check`` failed and ``make signoff`` stopped there.
``signoff/msched_top.bumps.toml`` was written again from
``bump_sources.toml`` (681a46c), and the top's floorplan check then passed
on CI's floorplan with 0 misses. The top's two sign-off runs and
``make scan-checks`` were started by hand on the finished top.

3 Results
=========

Tile (``signoff run --record``, func and shift): SIGNOFF PASS, 27 passed
each. Setup +48.1 ps at SS, hold +1.6 ps at FF; power 7.97 mW (func) and
5.70 mW (shift), IR drop 0.466% and 0.123%; cell area 4,870.8 um2, wire
207,653 um, die 8,894.3 um2, 31,729 cells after synthesis; clock skew
42.1 ps, clock slew 39.9 ps, mean ``clk`` arrival 275.0 ps at SS.

Top: global route without overflow (768,863 um); detailed route with 0
violations in 34 min 23 s (676,853 um); the ECO's six sessions changed
10, 0, 1, 0, 0 and 7 cells.

Top sign-off: both runs had reported the electrical group OPEN, one pin
over the slew limit at SS in func, shift and capture:
``u_port_buf_s849_1402/A`` at 0.3211 ns against 0.32 ns. Its net is driven
by the report port ``rpt_data[843]`` itself (the BUFx2 of the port
budget), so the ECO has no cell driver to size. Every other group that
had ended had passed. The final verdicts, ``make checks`` and
``scripts/check_record.py`` were not reached before the machine stopped.

4 Parasitics of the top's databases
===================================

Read in scratch sessions on this run's databases:

- The ECO's own extraction of the routed top (``top/6_final.odb``), read
  with ``read_db`` and ``read_spef``, leaves 60 drivers unannotated (48
  dummy clock loads and 12 port buffers) and none partial. The ECO reads
  its parasitics whole.
- The final database ``top_eco/6_final.odb``, which
  ``flow/top/final_abstract.tcl`` rebuilds from DEF, read with its own
  extraction, leaves 40,034 drivers unannotated and 4,771 partial; the
  SPEF's names that hold '/' are not found. The sessions that read the
  final database with its SPEF (the top's timing views) are affected; the
  ECO is not. This corrects run 026's record, section 8, which held that
  the ECO was affected.

5 What stays open
=================

- The crossing slew pin, the final top verdicts, the flat checks and the
  scan simulations of the mended design: taken up by the next clean
  rebuild at HEAD.
- The views of the DEF-rebuilt final database (section 4).
