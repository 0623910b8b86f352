Runs
====

Every run of the flow that decided something, in order. Timing is the slow corner with the functional
constraints, scan flops, clock gates, the 5% derate and 0.24 ns of setup uncertainty; before the clock tree
the clocks are ideal. Overflow is global-route overflow over the real capacity, with the clock net left
out before the tree; DRC is the router's count. Area is standard-cell area after repair, macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - 97,283 cells, LANES 8
     - synthesis
     - +0.33 (estimate)
     - 
     - 
     - 
     - 
     - 1,485,928
     - First synthesis
   * - stand-in regions
     - 97,283 cells
     - global placement, stopped (GPL-0301)
     - 
     - 
     - 
     - 
     - 
     - 
     - Placement regions from the real netlist
   * - regions from cell area
     - 99,515 cells
     - placement
     - +0.36
     - 0
     - -0.67 (no tree)
     - 0
     - not run
     - 1,871,655
     - Placement regions from the real netlist
   * - bank channels held
     - 99,515 cells
     - placement
     - +0.29
     - 0
     - -0.69 (no tree)
     - 0
     - not run
     - 1,872,101
     - Bank channels in the timing-driven placement
   * - window reader finished, lane multiply split
     - 98,746 cells
     - placement
     - -0.54
     - -0.81
     - not read
     - 0
     - not run
     - 1,853,099
     - Flush pair select
   * - flush masked at the banks
     - 98,903 cells
     - placement
     - +0.29
     - 0
     - not read
     - 0
     - not run
     - 1,855,171
     - Flush pair select
