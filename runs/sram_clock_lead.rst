SRAM clock lead after routing
=============================

The plan puts every SRAM clock pin 20 to 30 ps ahead of the registers that write it, at the slow corner,
to pay for the SRAMs' input hold. The clock tree stage taps each SRAM from its branch on placement
estimates (``flow/sram_clocks.tcl``). Measured on the routed layout with ``make clock-latency``, those taps
had drifted:

========  ==============================  ==================
run       SRAM pins outside 20-30 ps      lead (ps)
========  ==============================  ==================
final-1   10 of 24                        12.2 to 34.2
final-2   20 of 24                        10.5 to 46.5
========  ==============================  ==================

Routed clock nets are slower than the estimate on the trunks and faster near the leaves, so a tap that was
right on estimates can be 20 ps off after routing. The hold repair that follows also moves the pins by a
few ps.

While this was looked into, it turned out that the router's ``extract_parasitics`` gives the timer nothing without
``-for_timing``. A session that extracted and then timed was reading pin loads only: the clock arrival at an
SRAM read 181 ps there and 267 ps after reading the SPEF that the same session wrote. The ECO's retuning
uses ``-for_timing``, and the final report of the ECO now reads its own SPEF. The ECO's repair was not
affected, since it extracts for itself.

The fix
-------

The ECO (``flow/sram_clock_eco.tcl``) retunes the taps on extracted parasitics before the repair. Each SRAM
that is more than 4 ps from a 25 ps lead gets the best of three changes: another tap of its branch within
80 um (first round only), another size of its own buffer, or a delay buffer (BUFx2) ahead of it. Sizes are
measured in place. A tap move is estimated from the tap's arrival plus 0.1 ps/um of new wire, which was
the least reliable part: a move of 60 um expected on target came out 28 ps late. Only one move per tap net
and round is made, because a move changes the load on that net. The touched nets are routed again
incrementally.

Three trials on final-2's routed database, each measured with ``make clock-latency`` after the whole ECO:

========================================================  =============  ==============  ==========  ==========
ECO                                                       pins outside   lead (ps)       setup (ps)  hold (ps)
========================================================  =============  ==============  ==========  ==========
none (final-2)                                            20 of 24       10.5 to 46.5    +23.4       +15.7
tap or size, 4 rounds, then repair                        10 of 24       14.7 to 39.8    +21.0       +15.1
tap in round 1, size or delay buffer, 6 rounds, repair    12 of 24       11.1 to 36.8    +23.3       +15.0
the same, then tuned again after the repair and repaired  6 of 24        14.6 to 45.5    +23.2       +15.1
========================================================  =============  ==============  ==========  ==========

Setup and hold are the flow's own figures (SS and FF). The last row is what the flow now runs. Of the six
pins left outside, four lie between 18.0 and 19.9 ps. The two far ones are the state engine's first bank
(45.5 ps), which took a tap move in the second tuning that came out much earlier than estimated, and core
B's AW FIFO (14.6 ps), which the second repair moved after the last tuning. What is left is held by the
hold repair to 15 ps at FF in the flow.
