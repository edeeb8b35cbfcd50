.. ===========================================================================
.. r06_clock_tree.rst : clock tree, repair after the tree, global route
.. ===========================================================================

==============================================
R06 Clock Tree, Repair and Global Route Trials
==============================================

1. Run
======

The RTL before the freeze (commit ``d38cae5``, the same netlist as R05 apart
from the eight reset-tree flops that synthesis now keeps) was placed again and
taken through the first clock tree, repair after the tree and global routing,
with 8 threads for the flow and 4 for each trial. Latencies are at SS from the
placement estimate with the clock wires on M5 (``set_wire_rc -clock -layer
M5``), unless said otherwise.

.. image:: r06_clock_tree.png

2. Clock tree
=============

Synthesis gives one clock gate to each enable, 142 gated nets in all, of 64 to
256 registers in the dispatcher's queue slots and the swap sequencer. The
stock tree builder gave each gated net a subtree of its own and then padded
the free branches with chains of up to seven delay buffers (105 in all)::

   network latency g_store[2].u_store/u_ram/clk           226.22
   network latency u_ingress/queue_slots[336]_reg/CLK     612.20
                                                   skew   385.97

The trials are listed in the following table, with the registers' latency.

===== ============================================================= =========== =========
Trial Tree                                                          Latency ps  Skew ps
===== ============================================================= =========== =========
A     stock, ``-balance_levels``                                    226 to 612  386
B     gates cloned to 16 registers (ICGx1), stock nets              256 to 680  424
C     gates cloned to 12 registers (ICGx2), tree on the ports only  297 to 405  108
D     as C, stock nets, ``-no_insertion_delay``                     277 to 452  175
E     as C, clusters of 10 within 20 um, ``-balance_levels``        270 to 404  134
===== ============================================================= =========== =========

C is kept. With the gates as leaves of one tree, gated and free registers come
out alike (mean 340 ps against 334 ps), and the remaining spread is by place:
the latest registers are the dispatcher's in the north-west gap, the earliest
the swap sequencer's and the engines'. The SRAM gates drove their 25 fF clock
pins from ICGx1 with 489 ps of slew at SS, so they take ICGx4.

The project's clock check (``make metrics``) reads the same tree with the
platform's clock wire estimate (51 ohm/um) and gives 257 to 451 ps at the
typical corner and 535 ps of insertion at SS, with 424 ps of slew at one leaf
buffer's input. The routed and extracted run decides these figures.

3. Repair after the tree
========================

The first repair freed ``scan_en`` so that the chain links get hold repair,
and then found 10,757 setup misses, all from ``scan_en`` through its buffer
chain at the 1.111 ns period (-276.3 ps after repair). Its setup is timed in
the ``shift`` mode at 10 ns, so the flow now leaves it out of setup repair
with a flow-only false path and keeps it in hold repair. A further stage reads
the ``shift`` constraints, in which clk and pclk are one test clock, and
repairs hold there too.

========================= ============ ============
Figure                    first repair second repair
========================= ============ ============
worst setup at SS         -276.3 ps    +11.0 ps
worst hold at FF          +6.9 ps      +7.3 ps
hold buffers              8,901        4,455
worst hold, shift at SS   \-           +10.6 ps
========================= ============ ============

4. Global route
===============

With the layer adjustments of 0.45 on M2, 0.25 on M3 and 0.10 on M4 to M7, the
router was still removing overflow after 14 extra rounds and 20 minutes, and
was stopped. Two trials on the same tree with ``-allow_congestion`` then ended
with no overflow. The second is kept::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              472775        220509           46.64%             0 /  0 /  0
   M3              720689        318316           44.17%             0 /  0 /  0
   M4              595463        182283           30.61%             0 /  0 /  0
   M6              685913        216081           31.50%             0 /  0 /  0
   Total          3905567       1188894           30.44%             0 /  0 /  0

===================================== ======== ===========
Adjustments M2 / M3 / M4 to M7        Overflow Router time
===================================== ======== ===========
0.45 / 0.25 / 0.10                    stopped  over 20 min
0.05 / 0.05 / 0.05                    0        2 min 51 s
0.20 / 0.10 / 0.05                    0        3 min 12 s
===================================== ======== ===========

5. Not checked
==============

A detailed route of the 0.05 trial ran with 4 threads and was stopped during
its second round to free the machine for R07: the first round took about 35
minutes and left 49,042 violations, and half of the second had brought them to
38,916. No detailed route was kept from this netlist, because the RTL changed
(R07). The clock latencies here are estimates, and the spread of 108 ps is over
the 80 ps limit of the specification.
