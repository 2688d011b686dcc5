Decap cells as fill (final-4)
=============================

final-3 filled its rows with half-site fillers alone, as the flow had done since the first routed run. That
came to 1,847,779 fillers beside 100,804 cells and 8,815 taps, a DEF of 290 MB and a database of 530 MB
at sign-off. The sign-off command sizes its timer sessions by the database, so on this machine it ran one
session at a time. Each mode's constraint audit takes two passes of about 80 minutes over the 3,610
ports on one thread, and with the two modes one after the other the whole run on final-3 would have
needed about seven hours. The half-site fillers also left the rows with no decoupling capacitance.

final-4 fills the rows after the ECO with decap cells, largest first, and closes the last gaps with
half-site fillers, as the platform's own fill list does. Ahead of detailed routing the rows keep the
half-site fillers. With decap cells there as well (final-4a), the router left one cut spacing violation
on V5, on ``a_awaddr[38]`` above core A's AW SRAM, and three rounds of ripping up and rerouting that net
in the ECO did not clear it:

.. code-block:: text

    violation type: Cut Spacing
        srcs: net:a_awaddr[38]
        bbox = (34.9440, 157.7920) - (34.9680, 157.8240) on Layer V5

With half-site fillers ahead of routing, the routed database of final-4 is the same file as final-3's,
and the ECO ends on the same timing. The final stage of the Makefile now fails when the router's own
check leaves a violation in ``drc.rpt``. It failed on final-4a's report and passes on final-4.

=========================================  ==============  ==============
figure                                     final-3         final-4
=========================================  ==============  ==============
instances in the DEF                       1,957,398       287,647
half-site fillers                          1,847,779       71,673
decap cells (area)                         0               106,355 (25,900 um2)
DEF, database at sign-off                  290 MB, 530 MB  143 MB, 161 MB
flow setup WNS at SS, hold WNS at FF       +22.0, +15.5    +22.0, +15.5
insertion, skew at SS                      331.1, 57.3     331.1, 57.3
SRAM clock pins outside 20-30 ps lead      5               4
idle power, share of full load             12.5%           12.5%
=========================================  ==============  ==============

The decap cells have no timing or power view in the platform and no signal pin, so timing, the netlist
and the power figures are unchanged; a static drop analysis does not see their charge either. One SRAM
clock pin moved by 0.1 ps to a lead of 20.0 ps in the project's latency check, which counts it inside the
window. A rebuild of final-3 from a clean build folder (``make gds`` at 34252e0) gave the same DEF,
netlist and synthesized netlist byte for byte; its GDS differed only in the time stamps of its
structures.
