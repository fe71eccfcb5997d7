Tile placement: power grid rails (tile_place_1, tile_place_2)
=============================================================

Run tile_place_1 placed the first complete tile RTL (20,851 cells after synthesis) on a grid of M1 rails
with M5 straps every 5.4 um and M6 straps every 5.4 um. The flow's static drop estimate, at 0.63 V and the
default switching activity, was 2.7 times the tile's share of 0.5%:

.. code-block:: none

   Total power      : 1.22e-02 W
   Worstcase IR drop: 8.69e-03 V
   Percentage drop  : 1.38 %

The worst pins lay in short stretches of single rows (y = 53.73 um and 37.53 um, x = 13 to 16 um), while
the average drop was 0.12%. The M1 rails had lost their via stacks to the M5 straps there, so those rows
were fed along the rail from the next stack. Three grids were then analysed on the same placement:

=======================================  ==========  ==========
grid                                     VDD drop    VSS drop
=======================================  ==========  ==========
M1 rails, M5 every 5.4 um (run 1)        1.38%       1.04%
M1 rails, M5 every 2.7 um                0.39%       0.46%
M1 and M2 rails, M5 every 5.4 um         0.46%       0.38%
M1 and M2 rails, M5 every 2.7 um         0.22%       0.21%
=======================================  ==========  ==========

The last grid was taken, since it leaves half of the share for a workload that switches more than the
default activity. Run tile_place_2 was placed on it:

=========================  ============  ============
figure                     tile_place_1  tile_place_2
=========================  ============  ============
worst setup slack          -1.3 ps       -2.7 ps
total negative slack       -4.8 ps       -40.5 ps
static drop, VDD           1.38%         0.32%
static drop, VSS           1.04%         0.28%
utilization                60%           60%
=========================  ============  ============

In both runs the failing endpoints were the constant registers, reached from the ``rst_n`` pin through a
buffer tree of about 1,000 loads, so that path was reported against the RTL. The drop is an estimate from
placement with the default activity; sign-off's figure, with the workload's activity, was not run. No
picture was kept of these two runs, since their placement was replaced by tile_place_3.
