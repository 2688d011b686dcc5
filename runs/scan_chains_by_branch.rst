Scan chain order and hold buffers
=================================

The first stitched run (cts-1) ordered the clk flops in one serpentine over the whole core and cut it into
15 chains. The hold repair after the clock tree then added 7,101 buffers, and the repair on the global routes
another 10,566. Of the nets that the first 7,101 drove, 2,662 ended at a scan input (SI), 1,677 at a D pin and
886 at SRAM inputs, and 1,844 fed further hold buffers. A serpentine link crosses between the five root
branches and the free-running part many times, and each crossing carries the skew between two branches.

The chains are now ordered branch by branch (the root gate above each flop, found by tracing its clock
pin), each branch in its own serpentine, and only then cut into 15 equal chains. The pclk flops keep chain 15.
Each synchronizer's second stage still follows its first, so no chain ends on a first stage.

=============================================== ============ =============
figure                                          cts-1        cts-2
=============================================== ============ =============
hold buffers added after the clock tree         7,101        6,034
hold buffers added at global route              10,566       2,997
=============================================== ============ =============

The RTL changed between the two runs (a new synthesis with about the same cell count), so part of the
difference is the RTL's. The slacks that these two runs printed at global route are left out: the flow's
summary then took the first path group's worst slack rather than the least of all groups, which is fixed
in ``report_corner_slacks`` since. The shift mode itself is timed only at sign-off. In the flow the
scan enable is left free (its case analysis is removed after reading the functional constraints), so that
the chains get their hold repair with the functional paths on the same tree.
