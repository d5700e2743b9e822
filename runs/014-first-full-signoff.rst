First full sign-off
===================

``make signoff`` ran from a clean checkout of commit ``6d71cad``, with the
busy maps two M4 steps apart. The flow took about 5 minutes to the GDS and
the sign-off run 23 minutes. 27 checks passed, and two failed::

   FAIL  drc          3 of 4 items passed, 1236 s
         fail rule/M4.S.2: 98 of 'Min. horizontal spacing between M4 : 40nm'
         at (63.92, 39.61) in tsa, (63.95, 39.61) in tsa, (63.92, 41.10) in tsa
         and 95 more; stock blocks have none
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for tsa

Every M4 marker lay on the pin edge of a 256x64. The GDS merge had read the
fakeram LEF into the memory cells, since the kit has no layout for them, and
drew their pins and supply stripes on the pin datatype, which the deck reads
as metal. Inside the abstract a supply stripe ends 24 nm from a signal pin.
The merge now leaves the memory cells empty. A run of the decks alone on the
new GDS passed LVS, which takes the memories as their LEF pins, and DRC.

The record check fails until a run with ``--record`` is committed, which the
next run does.

================================  =============  =========
figure                            this run       limit
================================  =============  =========
setup WNS, func, SS               +118 ps        0
hold WNS, func, FF                +3.8 ps        0
IR drop                           0.40 %         3 %
power, workload                   59.6 mW        none
DRC markers beyond stock rules    98             0
placed cells                      33,518         none
================================  =============  =========
