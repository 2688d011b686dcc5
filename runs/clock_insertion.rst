Clock insertion delay (clock-1 to clock-3)
==========================================

final-5 misses the planned insertion delay of 350 ps at SS: its latest clock pin is at 360.7 ps in the
project's latency check (``make clock-latency``, mean of early and late arrival on the extracted
parasitics). ``runs/power_grid.rst`` traced the rise from final-4 (331.1 ps) to the denser M8 above the M7
clock trunks, and grid-5 (final-4's M8) came back to 337.4 ps at the cost of the hold-buffer limit.

Where the delay lies
--------------------

In every layout of this grid the insertion is the earliest clock pin (about 300 to 340 ps) plus the skew
within one branch (about 40 to 57 ps): the tree builder balances the five gated branches against the
free-running one only coarsely, and most registers of a gated branch sit behind two clock gates (the root
gate of its group and a gate from synthesis at the registers). On final-5 the latest path, from the ``clk``
pin to ``u_mode_ctrl.mode[1]`` on the free-running branch, passes nine buffers of 26 to 55 ps each; the two
longest stages are trunk buffers driving long wires with little pin load (55.1 ps into 11.7 fF, 55.2 ps into
a leaf of 17 registers and 10.9 fF). That was read with ``report_checks -format full_clock_expanded`` on
final-5's database and parasitics.

Trials
------

Each trial is the change in ``runs/clock_trials/clock-N.patch`` to 63151d8 (final-5's flow), built with
``make gds`` on 4 threads and judged with ``make clock-latency cell-mix``. None was judged by sign-off, so
their drop is not known; clock-1 and clock-3 keep final-5's grid.

=======  =============================================  =======  =======  ========  =========  =====  ========  ======
run      change                                         setup    hold     earliest  insertion  skew   hold      SRAM
                                                        (ps)     (ps)     (ps)      (ps)       (ps)   buffers   leads
                                                                                                                outside
=======  =============================================  =======  =======  ========  =========  =====  ========  ======
final-5  --                                             +21.9    +15.1    302.6     360.7      58.1   8.15%     4
clock-1  clock trunks on M5 and M6 only, under the M7   +23.2    +15.1    312.5     366.3      53.8   7.48%     4
         straps and clear of the M8 mesh
clock-2  M8 straps of 1.8 um every 11.2 um, half of     +26.9    +15.2    299.2     356.1      56.9   8.18%     4
         final-5's (32% of the die against 64%)
clock-3  the tree builder's skew bound at 20 ps in      +24.9    +11.0    337.9     391.0      53.1   9.46%     12
         place of 40
=======  =============================================  =======  =======  ========  =========  =====  ========  ======

Setup is the flow's own at SS after the ECO and hold at FF; the other columns are from the project's
latency and cell-mix checks. The SRAM column counts clock pins outside the planned 20 to 30 ps lead
(clock-1: 14.9 to 29.4 ps; clock-2: 11.7 to 29.4 ps; clock-3: 3.2 to 29.1 ps).

* clock-1 takes the trunks off M7. In the platform's wire table M5 has 1.5 times M7's resistance a micron
  and M6 1.2 times its capacitance, and the tree came out 5.6 ps later than final-5's: the coupling to M8
  costs the M7 trunks less than moving down does.
* clock-2 halves the M8 straps above the trunks. The tree is 4.6 ps earlier than final-5's and still 6.1
  ps over the plan; the first pin moves 3.4 ps earlier, and the rest is the branch skew.
* clock-3 bounds the tree's skew at 20 ps. The builder's tree is slower: the first pin is 35.3 ps and the
  last 30.3 ps later than final-5's, the skew after routing and the ECO is 53.1 ps all the same, and 12
  SRAM clock pins leave their window.

With grid-5 these are four attempts on the tree's latency, and none meets 350 ps within the hold-buffer
limit (grid-5 reached 337.4 ps with 10.65% hold buffers). The best figure on a layout whose drop is judged
is final-5's 360.7 ps; the cause is the skew within a branch (about 55 ps after routing, against the
builder's bound of 40) on top of an earliest pin at about 300 ps. The miss stays listed as open
(``signoff/pending``, row ``clock_insertion``). Ways not tried here: a tree built by hand for the gated
branches (one clock gate per branch, with the registers' own gates merged into it at synthesis), or a skew
repair after routing; either changes the whole clock network and needs a full sign-off run of its own.
