Runs
====

Each row is one flow run that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, the limits' uncertainty and scan
flops, from the flow's own timing report at the stage reached. Hold, global
route overflow and DRC markers are only known once a stage that measures them
has run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - NCH
     - Stage reached
     - clk_a WNS (ps)
     - clk_a TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells (synthesis)
     - Design area (um2)
     - Record
   * - p01
     - f5c5718
     - 64
     - detailed placement
     - -167.9
     - -107,755
     - not run
     - not run
     - not run
     - 73,596
     - 22,170
     - p01_nch64.rst
   * - p02
     - 5d40e60
     - 32
     - detailed placement
     - -111.8
     - -1,582
     - not run
     - not run
     - not run
     - 50,674
     - 19,034
     - p02_grant_rows.rst
   * - p03
     - e6ee18d
     - 32
     - detailed placement
     - -3.6
     - -5.5
     - not run
     - not run
     - not run
     - 50,512
     - 19,028
     - p03_bank_ports.rst
   * - r01
     - e6ee18d
     - 32
     - routed and filled
     - +65.1
     - 0
     - -8.4 ps at fast
     - 0
     - 0
     - 50,512
     - 20,177
     - r01_route.rst
   * - e01
     - e6ee18d
     - 32
     - run r01's routing again, with the ECO step
     - +6.6
     - 0
     - +3.9 ps (flow's fast corner)
     - 0
     - 0
     - 50,512
     - not measured
     - e01_route_eco.rst

clk_b and pclk met setup in every run. Run r01's slack is from the
extracted routed database, one corner per session. The whole sign-off run on
run r01's database is recorded in s01_signoff.rst. Design area counts the nine macros
(11,587 um2) and the standard cells.
