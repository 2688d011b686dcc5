Timing repair at placement
==========================

With the later RTL landing (72,311 cells, 24,566 flops), timing-driven placement with electrical repair
alone reached a WNS of -48.5 ps (place-3), just past the goal of -45 ps. Every path below -5 ps starts at
one register of core C's AW FIFO and ends at its SRAM's address and enable pins:

.. code-block:: text

    slack ps levels  start -> end
       -48.5     14  g_core[2].u_group.u_aw_fifo.g_wide.read_low_dist[5] -> g_core[2].u_group.u_aw_fifo.g_wide.u_ram.u_macro
       -39.7     12  (same start and SRAM, another address bit)
        -7.9     14  g_core[2].u_group.u_aw_fifo.g_wide.read_low_dist[5] -> ...read_low_dist[2]
        -5.9     17  u_csr.flag_count[113] -> u_csr.flag_count[113]
        -1.4     17  u_csr.flag_count[113] -> u_csr.flag_count[122]
        11.2     12  m_awready -> u_voter.u_aw_skid.stall
        22.0     20  u_state_engine.state_mismatch -> u_state_engine.stored[8]

The SRAM path has 11 to 14 gate levels from the read distance to the address, and it loses the 25 ps by
which the SRAM clock pins are planned to lead their write registers. The plan counts on over 500 ps of spare
setup into the SRAMs, which this logic does not leave. The same FIFO in cores A and B meets timing, so the
wire to core C's east column also counts. The earlier landing (place-1) had its worst paths from
``m_arready`` through 12 to 14 levels into ``u_voter.burst_write`` and the voter's inferred clock gates,
after a 440 ps input budget. That path now has 11 levels and 11 ps to spare before repair.

The flow now runs the resizer's setup repair after the electrical repair (``PLACE_REPAIR_TIMING = 1``). It resized
26,969 instances (15,962 of them to the LVT twin), removed 777 buffers and inserted 445, for a slightly
smaller area.

==================== ========= =========
figure               place-3   place-4
==================== ========= =========
WNS (ps)             -48.5     29.1
TNS (ps)             -174.7    0.0
hold WNS (ps)        12.7      20.7
design area (um2)    45,429    45,385
SLVT cells           0         0
==================== ========= =========

The worst paths after repair are core A's port registers to ``a_st_req_wdata`` and ``a_rdata`` outputs
(2 to 3 levels, 29 to 42 ps), set by the 360 ps output budget, and ``m_awready`` into the voter's burst
counters (11 levels, 53 ps). The timing is with ideal clocks and placement wire estimates; the clock tree
and routing are not run yet. For the RTL owners, the paths worth shortening are the skew FIFO's read
distance to SRAM address logic (``hub_skew_fifo``), the saturating flag counters in ``hub_csr`` (17 levels),
the 32-bit cycle counter in ``hub_csr`` (23 levels, 57 ps after repair) and the state engine's mismatch to
staging path (20 levels).
