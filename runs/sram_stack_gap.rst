Gap between stacked SRAMs
=========================

The first detailed route (route-1) ended with 18 violations after 13 rounds: 14 metal spacing and 4 shorts,
all on M4 at the corners where two SRAMs of a column touched, and between the state engine's two stacked
pairs. The pins nearest a corner were entered from M4 right against the obstruction of the SRAM above or
below:

.. code-block:: text

    violation type: Metal Spacing
        srcs: net:_026329_ inst:g_core\[0\].u_group.u_w_fifo.g_wide.u_ram.u_macro
        bbox = (38.6140, 121.2480) - (38.6500, 121.2960) on Layer M4
    violation type: Metal Spacing
        srcs: net:_027097_ net:VSS
        bbox = (58.6910, 121.2960) - (58.7460, 121.3200) on Layer M4

The floorplan now keeps a gap of 4.32 um (``MACRO_STACK_GAP``, twice the halo) between stacked SRAMs in the
columns of cores A and C and in the state engine. The columns still fit between the log SRAMs and core B
with the 20 um channels.

======================================== ========= =========
figure                                   route-1   route-2
======================================== ========= =========
router violations after detailed route   18        0
global route overflow                    0         0
detailed route wall time (s)             67        33
======================================== ========= =========
