Runs
====

Each row is one run of the flow through placement, timed at the slow corner in functional mode with ideal
clocks, 5% derates, 27 ps and 8 ps of uncertainty, and the SRAM clock pins 25 ps early. Routing is not
reached yet, so overflow and DRC counts are empty. Area is the placed area of cells and SRAMs in a core of
282 x 283 um. A record is named where the run decided something.

=======  ======  ===========  =========  ========  ========  ==========  ========  ===  ==========  ==========================
run      cells   RTL          stage      WNS (ps)  TNS (ps)  hold (ps)   overflow  DRC  area (um2)  record
=======  ======  ===========  =========  ========  ========  ==========  ========  ===  ==========  ==========================
place-1  71,618  first full   placement  -34.3     -149.5    12.5        --        --   45,390      clock_gate_test_enable
place-2  71,642  first full   placement  -8.6      -40.9     12.7        --        --   45,311      clock_gate_test_enable
place-3  72,311  later        placement  -48.5     -174.7    12.7        --        --   45,429      placement_repair
place-4  72,311  later        placement  29.1      0.0       20.7        --        --   45,385      placement_repair
=======  ======  ===========  =========  ========  ========  ==========  ========  ===  ==========  ==========================

The equivalence runs are described in ``equivalence_two_steps.rst``.
