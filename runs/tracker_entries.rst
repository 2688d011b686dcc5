Tracker size after the trial synthesis
======================================

The first synthesis of the full hub (run place-3, 72,311 cells with the 24
SRAMs and 1,337 clock gates) came out far above the planned 50,000 cells,
and most of the excess is flops that the function needs:

=================== ======
unit                flops
=================== ======
core group A        5,501
core group B        5,501
core group C        5,501
voter               3,458
state engine        2,347
tracker             731
registers block     708
ingress             664
APB slave           123
mode control        28
reset synchronizers 4
total               24,566
=================== ======

ASAP7 has only flops with an inverted output and no enable, so most flops
also bring an inverter, and those that are not behind an inferred gate a
load mux. The tracker is the one unit whose size the specification leaves
open (16 to 32 entries). In a unit synthesis it costs about 180 cells an
entry between 16 and 24, so the smallest table would come nearest 50,000
cells, at about 70,900.

The workload run of the testbench was run with the table at 16, 20 and 24
entries (a local build with only ``TRACKER_ENTRIES`` changed):

======== ============= ============ ============== ==============
entries  write beats   read beats   vote latency   reads and
         per 1,000     per 1,000    (cycles, max)  writes open
======== ============= ============ ============== ==============
16       1000          1000         27             15
20       1000          1000         11             19
24       1000          1000         4              23
======== ============= ============ ============== ==============

With fewer than 24 entries the voted AR and AW beats wait at the ``m_`` port
for a free entry, and the latest copy of a beat takes up to 27 cycles to
reach the port, against the five allowed. The workload keeps about 23 reads
and writes open at the interconnect model's latency. The RTL keeps
``TRACKER_ENTRIES`` at 24, the smallest size that meets every goal, and
report the cell count with its breakdown. The table at 16 and 20 entries
was not taken through placement.
