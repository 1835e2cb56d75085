=============================================
Run 003: First Bench Runs on the Whole RTL
=============================================

1 Purpose
=========

The first runs of ``msched_tb`` on the integrated RTL, against the vectors of
the reference model.

2 Findings
==========

Eight of the nine runs passed. ``ring_config`` failed twice, once from a zero
start and once only from random start states. The bench's own lines were:

.. code-block:: text

   ERROR clk cycle 980 ... expected ...052d00, got ...012d00
   ERROR ring_clk cycle 24, ring_out: expected valid 1 data 01, got valid 1 data 00

The first is grant word 2 bit 18. The RTL cleared it with ``CTRL`` bit 0, while
the interface specification defines it from ``IM_ENABLE`` alone. The RTL was
changed to the specification.

The second is ``SNAP`` reading idle while a snapshot requested during a core
reset was still pending. The core's acknowledge flip-flop has no reset, so from
a random start it could equal the new request. A first fix that held the
acknowledge opposite the request during a core reset broke the zero start, and
was replaced by the tile's rule: a ring reset takes the request to the
synchronized acknowledge, so the handshake starts consistent.

3 Result
========

After the fixes all nine runs pass from a zero start and from four random
start states (Verilator ``+verilator+rand+reset+2``, seeds 1 to 4). Under
``signoff run signoff/msched_top.toml --only lock,design,bench`` the bench
passed 13 of 13 items in 26 s, with ``bench_slot_cycles`` 18,
``bench_grant_latency_cycles`` 23 and ``bench_match_size`` 15.66.
