=================================
Net census of the central channel
=================================

We counted the nets that cross the central channel and the mouths of the
vertical channels on the placed design, to see whose wiring fills them. The
database is ``build/ophelia/3_place.odb``, the placement of commit
``8a605da``'s netlist on the 29.7% outline (die 2,442.6 x 1,863.2 um, central
channel 453.5 um, bank channels 59.56 um). The census is ``make
channel-census`` (``scripts/phys/channel_census.tcl``), which took 14 s on
one thread.

Counting
========

The rows, columns and channels are derived from the placed macros. A cut is
the line x = 100, 200 ... 2,400 um across the central channel. A pin stands
at the centre of its shapes, ports included. A net crosses a cut when it has
pins on both sides and its pin box reaches into the central channel in y. A
net whose pins all lie in one row and that spans a cut over a macro column
must go round the column, and it is counted apart as a detour. A net crosses
a mouth when it has pins in that half of a vertical channel and pins
anywhere else. A macro pin lies in the channel that its side of the macro
faces, and the pins on the side facing the central channel lie in the
central channel.

Placement and repair buffers are followed to the units that they connect.
Scan data inputs count as a unit of their own (scan), because the chains are
stitched by location after placement. Each net gets one pair, the unit of
its driver on the driver's side and the unit that takes most of its loads on
the other side, so the pairs add up to the total. The supply is the channel
height or the mouth width over the pitch of met1 and met3 (for a cut) or of
met2 and met4 (for a mouth), as the technology LEF gives them. Rails,
straps and the routing stage's reserves are not subtracted, and a net can
cross more than once, so the ratio is a lower bound.

The earlier count in the record Central channel for global routing (Cause)
took every net with cells on both sides of a cut through the whole die, and
found 650 to 1,530 nets on the 276.7 um channel. The die column below is
that count on this placement (169 to 1,054), but the two floorplans differ
too much for the figures to be compared.

Cuts
====

::

        x_um   nets within  scan between detour    die   met1   met3  ratio  largest within one unit
       100.0    226    155     5      66      5    231   1333    666   0.12  u_refine: 96, g_hitbuf[0]: 33
       200.0    309    223    10      76      5    314   1333    666   0.16  u_refine: 190, g_hitbuf[0]: 20
       300.0    443    319    32      92      5    448   1333    666   0.22  u_refine: 314, g_hitbuf[0]: 3
       400.0    499    335    63     101     15    514   1333    666   0.26  u_refine: 214, u_input: 97
       500.0    940    745    73     122      0   1043   1333    666   0.47  u_refine: 434, u_input: 217
       600.0    890    717    77      96     71    961   1333    666   0.48  u_refine: 433, u_input: 196
       700.0    983    822    70      91     71   1054   1333    666   0.53  u_refine: 544, u_input: 169
       800.0    780    621    81      78     74    854   1333    666   0.43  u_refine: 415, u_regs: 93
       900.0    600    442    57     101     87    687   1333    666   0.34  u_refine: 311, u_input: 58
      1000.0    710    583    49      78     92    802   1333    666   0.40  u_refine: 229, g_bank[0]: 115
      1100.0    662    523    39     100     91    753   1333    666   0.38  g_bank[0]: 150, u_input: 128
      1200.0    732    560    40     132     91    823   1333    666   0.41  g_lane[0]: 132, g_bank[4]: 124
      1300.0    690    480    19     191     98    788   1333    666   0.39  g_lane[0]: 201, u_input: 76
      1400.0    742    539    33     170    129    871   1333    666   0.44  g_lane[0]: 184, g_bank[5]: 109
      1500.0    753    548    16     189      0    803   1333    666   0.38  g_lane[0]: 167, g_bank[5]: 110
      1600.0    701    474    34     193     58    759   1333    666   0.38  g_lane[1]: 174, g_lane[0]: 104
      1700.0    786    611    28     147     58    844   1333    666   0.42  g_lane[1]: 275, g_bank[1]: 143
      1800.0    625    493    10     122     58    683   1333    666   0.34  g_lane[1]: 225, g_bank[1]: 86
      1900.0    451    305    34     112     71    522   1333    666   0.26  g_lane[1]: 88, u_xbar: 84
      2000.0    590    429    32     129      5    595   1333    666   0.30  g_bank[2]: 93, g_bank[6]: 83
      2100.0    643    487    18     138      3    646   1333    666   0.32  g_bank[2]: 131, g_bank[6]: 95
      2200.0    501    353    18     130      3    504   1333    666   0.25  g_bank[7]: 162, g_bank[3]: 115
      2300.0    462    356     9      97      3    465   1333    666   0.23  g_bank[3]: 188, g_bank[7]: 165
      2400.0    153     84     0      69     16    169   1333    666   0.08  g_bank[3]: 44, g_bank[7]: 40

The central channel has horizontal tracks to spare. The busiest cut (700 um)
takes 983 nets and 71 detours on 1,999 tracks, 0.53 of them, or about 0.7
after the routing stage's reserves of 30% on met1 and 15% on met3. Three
quarters of the crossing nets (11,204 of 14,871 over all cuts) stay inside
one unit, because the large units are spread along the channel: u_refine
fills the west up to about 1,000 um, the lanes the middle from 1,200 to
1,900 um, and the banks' own logic the east. At most 193 nets between units
cross one cut (1,600 um). The widest of them is the result bus. u_refine
drives res_data, res_valid and res_last from the west half to the ports on
the east edge, so 66 to 68 nets cross every cut from 1,300 um to the edge.
The hit data from the west ports to u_input (62 nets) fill the western cuts,
and the broadcast to the lanes (up to 27 nets a lane), the candidates to
u_peak and the crossbar's bank buses most of the rest.

Mouths
======

::

    mouth                             width  nets within  scan between   met2   met4  ratio  largest within one unit
    south core edge | g_hitbuf[1]     40.13    36     29     4       3     87     43   0.28  g_hitbuf[1]: 26, u_refine: 3
    south g_hitbuf[1] | g_bank[4]     59.56   184    148     0      36    129     64   0.95  u_input: 102, g_bank[4]: 35
    south g_bank[4] | g_bank[5]       59.56   178    150     8      20    129     64   0.92  g_bank[4]: 110, g_bank[5]: 35
    south g_bank[5] | g_bank[6]      100.96   273    221    13      39    219    109   0.83  g_bank[5]: 176, g_bank[6]: 35
    south g_bank[6] | g_bank[7]       59.56   162    148     3      11    129     64   0.84  g_bank[6]: 87, g_bank[7]: 49
    south g_bank[7] | core edge       40.13    48     46     0       2     87     43   0.37  g_bank[7]: 46
    north core edge | g_hitbuf[0]     40.13    36     36     0       0     87     43   0.28  g_hitbuf[0]: 36
    north g_hitbuf[0] | g_bank[0]     59.56   172    111    13      48    129     64   0.89  u_regs: 55, g_bank[0]: 36
    north g_bank[0] | g_bank[1]       59.56   196    161     5      30    129     64   1.02  g_bank[0]: 115, g_bank[1]: 36
    north g_bank[1] | g_bank[2]      100.96   226    161     8      57    219    109   0.69  g_bank[1]: 88, u_ahb: 36
    north g_bank[2] | g_bank[3]       59.56   147    143     1       3    129     64   0.76  g_bank[2]: 108, g_bank[3]: 35
    north g_bank[3] | core edge       40.13    42     42     0       0     87     43   0.32  g_bank[3]: 42

The mouths are where the count comes close to the tracks. A bank channel's
mouth takes 147 to 196 nets on 193 vertical tracks (0.76 to 1.02), and the
north mouth between banks 0 and 1 would need about 1.15 nets a track after
the reserves of 15% on met2 and 5% on met4. Most of it is one bank's own
wiring: the macro's read port on its west side (dout1, clk1 and two addr1
pins, 35 nets), its write port on the east side, and the bank logic that the
placer put into the channel (bank 4 has 110 nets through the mouth east of
its macro). Cells of u_input and u_regs sit in the channels beside column 0
in the same way. Between units, the hit buffer's write bus passes the mouths
east of column 0 (24 and 27 nets from u_input), and the AHB ports on the
north edge enter u_ahb through the register channel (42 nets). The record
First routing of the full design (Global route) finds most of its overflow
at the south edge of the central channel, but the north mouths take as many
nets as the south ones, so the census does not explain that difference.

Buses between distant units
===========================

Here a net counts once from its driver's unit to every other unit among its
loads. The distance is between the centroids of the units' cells (of the
ports on the nets for a port), x plus y.

.. list-table::
   :header-rows: 1

   * - Driver
     - Load
     - Nets
     - Buses
     - Distance (um)
   * - u_input
     - g_lane[0], g_lane[1]
     - 142 each
     - broadcast_u 42, broadcast_v 42, broadcast_d 39, broadcast_weight 13, broadcast_cycle 5, broadcast_valid
     - 967, 1,095
   * - u_peak
     - u_refine
     - 117
     - peak_count 64, peak_bin 52, peaks_valid
     - 746
   * - u_refine
     - result ports
     - 66
     - res_data 64, res_valid, res_last
     - 1,902
   * - u_input
     - g_hitbuf[0], g_hitbuf[1]
     - 42 each
     - hitbuf_write_data 32, hitbuf_write_addr 9, hitbuf_write
     - 999, 937
   * - u_ahb, u_regs
     - u_regs, u_ahb
     - 41, 33
     - request_wdata 24, request_addr 12, request_size 3, request; response_rdata 32, response_error
     - 617
   * - g_bank[0] to g_bank[7]
     - u_peak
     - 28 or 29 each
     - candidate_count 16, candidate_bin 12 or 13
     - 263 to 1,317
   * - g_hitbuf[1], g_hitbuf[0]
     - u_refine
     - 27, 22
     - hitbuf_read_data
     - 812, 668
   * - u_xbar
     - g_bank[0] to g_bank[7]
     - 24 each
     - bank_weight 13, bank_word 9, bank_half, bank_valid
     - 302 to 1,139
   * - u_peak
     - g_bank[0] to g_bank[7]
     - 13 (shared)
     - map_word 9, candidate_index 2, map_clear, map_scan
     - 263 to 1,317

The lanes' buses to u_xbar (27 nets each, lane_weight 13 and lane_word 9)
run only 157 and 404 um, and the widest bus of all, u_regs to u_refine
(trial_cos 192 and kernel_width 12), runs 242 um. No bank has eight or
more nets to u_refine.

Not checked
===========

The census reads pin positions only. It routes nothing, and its demand is a
count of nets, not of wires or their lengths. The mouth rule takes every
wire between a vertical channel and the rest of the die through the mouth,
although the 21.76 um strips at the die edges could carry some of them. The
script was seen to fail on a copy of the placement without macros, on the
floorplan database, whose 52,447 logic cells are not placed, and on a copy
of the placement with the central channel's cells east of 2,400 um moved
150 um west::

    channel-census: FAIL (52447 of the 52447 logic cells of build/ophelia/2_floorplan.odb are not placed)
    channel-census: FAIL (cut at x = 2400.0 um has 58361 cells of the central channel to its west and 0 to its east)
