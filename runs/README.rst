====
Runs
====

Each run that decided something has a record beside this table. Slack is at
ss_100C_1v60 (setup) and ff_n40C_1v95 with ss_100C_1v60 (hold) as the flow
repairs them, with placement or global-routing parasitics, not sign-off's
extracted ones.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - trial synthesis, 2, 3 and 4 lanes, one-replay refinement
     - synthesis
     -
     -
     -
     -
     -
     - 66,009 / 73,200 / 78,907 logic cells
     - ``lanes.rst``
   * - trial synthesis, 2, 3 and 4 lanes, two-replay refinement
     - synthesis
     -
     -
     -
     -
     -
     - 51,202 / 58,203 / 64,588 logic cells
     - ``lanes.rst``
   * - placement, four lanes (flow development)
     - placement
     - -2.91
     - -4,172.5
     - 0.07
     -
     -
     - 3,704,058 um2 with macros (88%)
     - below
   * - placement, two lanes
     - placement
     - -0.09
     - -0.09
     - 0.09
     -
     -
     - 639,934 um2 of cells (54.7%)
     - ``placement.rst``
   * - early global routing, two lanes
     - global route
     - -2.03
     - -57.5
     -
     - 133,124
     -
     -
     - ``placement.rst``

The four-lane placement was a development run of the flow, made before the
lane count was settled, on a netlist synthesized from the working tree while
the refinement was being restructured. It missed setup by 2.9 ns, mostly in
the AHB bridge and register file, and its 81,469 placed cells packed the
central channel well beyond its density target. We keep its figures only as
the starting point of the flow.
