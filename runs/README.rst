Runs
====

Each row is one run of the flow on the full design (8 lanes, 91,184 synthesized
cells, 24 memories). Slack is setup at the slow corner (1.08 V, 125 C) with
ideal clocks and wire estimates from placement, hold at the same corner before
any hold repair. Overflow is the router's global route of the placed design
(tracks over capacity summed over all gcell edges, and the share of the die
above what detailed routing can fill). Cell area leaves out the memories.
Memory timing rests on the kit's Liberty models, so every slack here is an
estimate.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - cells
     - record
   * - place-01a
     - placement
     - -3.50
     - -18.64
     - -0.69
     - not run
     - not run
     - 1.869
     - 123,428
     - `place-01 <place-01.rst>`__
   * - place-01b
     - placement
     - +0.31
     - 0
     - -0.70
     - not run
     - not run
     - 1.840
     - 119,648
     - `place-01 <place-01.rst>`__
   * - place-02a
     - placement
     - +0.55
     - 0
     - -0.71
     - 60,656 (4.9%)
     - not run
     - 1.772
     - 110,928
     - `place-02 <place-02.rst>`__
   * - place-02b
     - placement
     - +0.53
     - 0
     - -0.70
     - 45,977 (2.8%)
     - not run
     - 1.780
     - not recorded
     - `place-02 <place-02.rst>`__
   * - place-02c
     - placement
     - not timed
     - not timed
     - not timed
     - 67,467 (4.3%)
     - not run
     - not measured
     - not measured
     - `place-02 <place-02.rst>`__ (failed, reverted)
   * - place-02d
     - placement
     - +0.57
     - 0
     - -0.70
     - 44,277 (2.8%)
     - not run
     - 1.771
     - 110,835
     - `place-02 <place-02.rst>`__
   * - cts-01
     - clock tree
     - +0.87
     - 0
     - +0.15
     - not run
     - not run
     - 1.930
     - not recorded
     - `place-02 <place-02.rst>`__

The placed layout of place-02d, drawn by ``make layout-images`` (flow/images.tcl
in OpenROAD's viewer), and its congestion map (flow/congestion_map.py, yellow
for one track over to red for ten and more, memories in grey):

.. image:: placed_layout.png

.. image:: placed_congestion.png
