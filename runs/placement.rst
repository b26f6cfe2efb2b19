==========================================
Placement at two lanes on the plan's floorplan
==========================================

This run takes the two-lane netlist through the floorplan, grid, scan and
timing-driven placement with repair at both corners, then early global
routing. It is the run that CI repeats (``make test``), and the figures below
are the same there to the picosecond, since the flow runs at a fixed eight
threads.

.. image:: placement/layout.png

Floorplan
=========

The floorplan script gave a die of 2,380.5 x 1,686.4 um (1.41:1) with a
central channel of 276.7 um::

    floorplan: cell area 525851 um2, 604 rows, central channel 276.7 um, die 2380.5 x 1686.4 um
    [INFO IFP-0102] Core area:                      3910875.840 um^2

The floorplan check (``make check-floorplan``) passes all 9,545 of its
items on the placed database: ten macros in their columns, turned R90 in the
north row and ``MYR90`` in the south, port 0 towards the central channel,
``dout1`` west and ``din0`` east, the channel widths, pin sides, region
densities, scan flops and eight chains of 1,020 or 1,021 flops. We saw it fail
once on a copy of the database with bank 0's macro turned to R0::

    FAIL: g_bank[0].u_bank/u_sram/u_macro is R0, expected MYR90 in its row
    FAIL: g_bank[0].u_bank/u_sram/u_macro: port 0 does not face the central channel
    FAIL: g_bank[0].u_bank/u_sram/u_macro: dout1 does not face west

Placement and timing
====================

After repair and legalization, with placement parasitics at ss_100C_1v60,
scan flops, clock gates, 5% derates and 0.4 ns of setup uncertainty::

    worst slack max -0.09
    worst slack min 0.09
    tns max -0.09

The one failing endpoint is a bounded crossing. The register file's read
data is captured in the core domain from the address that the AHB half
holds, under a 10 ns ``set_max_delay``, and the decode and read mux take
9.80 ns against 9.71 available::

    Startpoint: u_ahb/request_addr[11]$_DFFE_PP_
    Endpoint: u_regs/response_rdata[19]$_SDFFCE_PN0P_
                                        -0.089   slack (VIOLATED)

Worst setup slack by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - WNS (ns)
   * - ``ophelia_regs``
     - 2,240
     - -0.089
   * - ``ophelia_ahb``
     - 249
     - 0.162
   * - ``ophelia_input``
     - 1,791
     - 1.062
   * - ``ophelia`` (top level)
     - 120
     - 1.229
   * - ``ophelia_refine``
     - 3,912
     - 1.655
   * - ``ophelia_bank``
     - 5,059
     - 3.111
   * - ``ophelia_lane``
     - 1,582
     - 3.255
   * - ``ophelia_sram``
     - 1,195
     - 3.290
   * - ``ophelia_cordic``
     - 2,100
     - 3.494
   * - ``ophelia_peak``
     - 394
     - 3.954
   * - ``ophelia_xbar``
     - 116
     - 7.194

The worst slack is within 5% of the period (-0.67 ns). Placed cells take
639,934 um2, 54.7% of the core less the macros, after scan (about 11%) and
repair buffers (about 13%). The central channel runs at 72% and the west
channel, which holds the input unit beside the hit buffer, at 76 to 79%.

Early global routing
====================

Global routing on the placed database, with 50%, 30%, 15% and 15% of met1 to
met4 held back, does not converge::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            154257        193526          125.46%            17 /  2 / 54838
    met2            196843        232672          118.20%             2 / 14 / 54764
    met3            170657        150177           88.00%            15 /  3 / 17710
    met4            114459         82388           71.98%             2 /  6 / 5812
    Total           636216        658763          103.54%            36 / 25 / 133124

Layer-wise congestion (all layers, then met1 to met4):

.. image:: placement/congestion_All.png
.. image:: placement/congestion_met1.png
.. image:: placement/congestion_met2.png
.. image:: placement/congestion_met3.png
.. image:: placement/congestion_met4.png

The overflow is on met1 and met2 across the central channel and the dense
west channel, not at a few hot spots. Cells there sit at 72 to 79% after
repair, well above the 60% that global placement aimed at, and met1 gives
half its tracks to pin access beside the rails. With global-routing
parasitics the worst slack falls to -2.03 ns (TNS -57.5 ns), because the
detours lengthen the channel's wires. The floorplan as planned does not route
at this cell area. The next run has to lower the channel's density (a wider
central channel, since the outline is fixed only at RTL freeze), hold the
repair buffers inside the density target, and set regional routing limits
over the channel mouths, as the reference paper on DRV-aware routability
optimization describes in its sections on routing blockage and routing
guidance. Routing was not attempted.
