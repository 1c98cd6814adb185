Release 1.2 against the targets
===============================

Both grades of release 1.2 against the specification's targets, as the
project overview gave them for that release. Each grade's figures come from
its whole sign-off runs: the recorded run on commit 4f3a949 (rows in
``runs/signoff.csv``, commit 459c069) and the release run on commit 459c069,
which gave the same figures. The power by pass and the energy come from the
power pass runs on the same layouts (run record *Power virus against the
workload, pass by pass*), and the extra DRC samples of the default grade from
the runs on the same layout (run record *DRC on further samples of windows*).
The default grade's layout and views are those of release 1.1.

.. list-table:: Targets against measured results, both grades
   :header-rows: 1

   * - target
     - specification
     - 1.0 GHz grade (default; run spinet_fft)
     - 1.2 GHz grade (run spinet_fft_1200)
     - source
   * - Core clock
     - 1.0 GHz at most 1.0 ns (1.2 GHz grade: 833 ps), setup at SS with 5%
       OCV and 30 ps uncertainty
     - setup slack +29.9 ps (func), +628.0 ps (shift, 100 MHz)
     - setup slack +31.0 ps (func), +592.6 ps (shift, 100 MHz); period
       833 ps
     - sign-off slack, goals; ``scripts/targets.py``
   * - Fabric clock
     - 400 MHz, asynchronous, 75 ps uncertainty
     - included in the setup slack above; crossings bounded to 1 ns
     - the same
     - sign-off slack, constrained
   * - Hold
     - at FF, 8 ps uncertainty
     - +9.0 ps (func and shift)
     - +8.8 ps (func and shift)
     - sign-off slack
   * - Grid port budgets
     - 400 ps in and out on clk_core
     - met; port registers within 9.6 ps of the mean clock arrival
     - met; within 8.7 ps
     - sign-off sdc, clocks
   * - AHB-Lite port budgets
     - 1.25 ns in and out on clk_fabric
     - met
     - met
     - sign-off sdc, slack
   * - Modes
     - func and scan shift, full scan, clock gating
     - both modes timed at SS, TT and FF; 12,303 scan flops on 17 chains,
       shift passes
     - the same
     - sign-off corners; ``scripts/scan_flush.py``
   * - Vt mix
     - SLVT at most 35% of instances
     - 5.9% (3,068 of 51,627)
     - 8.1% (4,377 of 53,769)
     - ``scripts/targets.py``
   * - Outline
     - 1.4:1 at 53% utilization; die 82,980 to 82,990 um2
     - core 335.664 x 239.76 um (1.400, 53.2%), die 82,983.3 um2
     - the same outline (53.6%)
     - sign-off placement, goals; ``scripts/targets.py``
   * - Edges
     - grid ports south in the neighbour's order; AHB, clocks, test west
     - 260 south pins in ``constraints/pin_order.txt`` order, 127 west
     - the same pins; LEF and pin list equal to the default grade's
     - ``scripts/check_floorplan.py``
   * - Layers
     - signals on M1 to M7, M8 and M9 power
     - no signal above M7; 0 router markers
     - the same
     - sign-off routing
   * - Power
     - virus at least the workload in every pass
     - virus above the workload in all nine passes of the 1.0 layout, and in
       the six run on the 1.1 layout (y, z, fused and the inverse passes);
       59.3 mW in the virus's z pass (its highest), 56.2 mW by the
       specification's count
     - virus above the workload in the six passes run (x, y, z and the
       inverse passes) and over the whole convolution; 68.8 mW in the
       virus's z pass (its highest of those), 63.6 mW by the specification's
       count; workload 68.0 and 62.8 mW
     - ``runs/power_passes.rst``; sign-off power
   * - Static IR drop
     - at most 3% at 1.25 times the virus's power (2.4% at its power)
     - VDD 1.42% (9.95 mV), VSS 1.31% (9.14 mV)
     - VDD 1.63% (11.42 mV), VSS 1.59% (11.14 mV)
     - sign-off ir; ``runs/virus_ir.rst``, ``runs/speed_grade_1200.rst``
   * - Throughput
     - under 80,000 cycles per convolution
     - 74,360 cycles, 74.4 us (FIGURE conv_cycles)
     - 74,364 cycles, 61.9 us
     - bench run test=workload; sign-off goals
   * - Energy
     - not specified
     - 3,650 nJ a convolution (workload, whole convolution, sign-off's
       count), 3,908 nJ by the specification's
     - 3,486 nJ a convolution (workload, whole convolution, sign-off's
       count), 3,577 nJ by the specification's
     - ``runs/power_passes.rst``
   * - Size
     - about 48,000 placed instances, ten SRAMs
     - 51,627 placed cells, 8,695.9 um2
     - 53,769 placed cells, 8,947.7 um2
     - sign-off placement
   * - DRC, LVS
     - no error beyond a stock block's
     - 0 markers in the sampled windows and in five further samples, 380
       of the 850 windows in all (``runs/drc_samples.rst``); LVS clean
     - 0 markers in the default sample of 170 windows; LVS clean
     - sign-off drc, lvs
   * - Verification
     - bench, coverage 90%, mutants 85% and 70%
     - 11 runs pass; lines 99.8%, branches 99.8%; mutants 28 of 30 and 19 of 20
     - the same runs at 833 ps pass, with the same coverage and mutants
     - sign-off bench, coverage, mutants
   * - Hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC
     - LEF, slow, typical and fast Liberty and the pin order committed under
       ``views/`` and held equal to the rebuilt ones on every run
     - the same under ``views/1200/``
     - sign-off rebuilt; ``make views``
