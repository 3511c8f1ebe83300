place-03: ties, leaf buffers and passages
=========================================

place-02d still overflowed by 44,277 tracks at global route, in the last
250 um of every bank channel before its mouth and in the passage between the
lowest west pair and the set-point store. The nets that crossed each channel
mouth were counted from the placed database (pins inside the channel and
outside it):

.. list-table::
   :header-rows: 1

   * - channel
     - nets across the mouth
     - tie nets
     - scan chain
     - scan_en
     - register inputs
   * - banks 0 and 1
     - 563
     - 289
     - 74
     - 36
     - 80
   * - banks 6 and 7
     - 581
     - 313
     - 82
     - 35
     - 80
   * - banks 14 and 15
     - 537
     - 289
     - 77
     - 31
     - 79

Half of them were tie nets with two pins, a tie cell and one tied memory pin
(A_BM, A_BIST_*), for example ``net32434`` from a tie at (36, 296) um to
A_BM[1] of bank 6 at (33, 620) um. The placement repair splits a tie that
serves several memory pins into one a pin
(``RSZ-9912 ... added 4351``, which is the 4,968 tied memory pins less the
621 shared ties), and the new ties, outside the pin fence, were pushed out of
the channel by legalization, below the west group or past the mouth. Each tie
net then ran back in through the mouth, and those of the lowest pair through
the passage as well. A mouth of 121 um carries about 390 horizontal tracks on
Metal3 and Metal5 at the global-route adjustments, against about 560 nets.

Changes, each judged at global route:

- place-03a: each tied memory pin gets a tie of its own in the memory's pin
  fence, and a tie that repair still splits off joins the fence before
  legalization (flow/ties.tcl, flow/pin_cells.tcl).
- The first global route after a clock tree (cts-02h) overflowed again, by
  53,822 tracks. All 1,932 leaf clock buffers of the fenced registers stood
  outside their fences, since the fences were exclusive, so every leaf net ran
  in through a mouth. Making the fences inclusive from the tree on (grt-02)
  lowered the overflow, but through a different tree: no buffer entered a
  fence. route-02 moves the leaf buffers into the fences by name instead.
- The remaining overflow sat in the passages between the store and the lowest
  pairs, 2,626 tracks in the 200 um bin at (800, 400) um, mostly on Metal2,
  where logic of the scheduler took the vertical tracks that the mover port's
  wires north need. Moving the store 82 um east (grt-03) cleared the west
  passage but crowded the east one (1,728 and 1,312 tracks at x = 2800 um),
  so the store stays centred, and soft blockages keep both passages free of
  logic up to the top of the lowest pairs (grt-04).

.. list-table::
   :header-rows: 1

   * - run
     - stage judged
     - overflow (tracks)
     - die above 100%
     - tightest
     - wire length (m)
   * - place-02d
     - placement
     - 44,277
     - 2.8%
     - 135%
     - 13.37
   * - place-03a, ties at the memory pins
     - placement
     - 867
     - 0.0%
     - 95%
     - 10.19
   * - grt-01, first tree on place-03a
     - after the tree
     - 53,822
     - 3.7%
     - 194%
     - 14.13
   * - grt-02, inclusive fences from the tree on
     - after the tree
     - 10,861
     - 0.5%
     - 128%
     - 11.58
   * - grt-03, store 82 um east, west passage blocked
     - after the tree
     - 10,421
     - 0.5%
     - 128%
     - 11.74
   * - grt-04, store centred, both passages blocked
     - after the tree
     - 4,028
     - 0.1%
     - 129%
     - 11.50

Placed timing of place-03a is that of place-02d (setup +0.57 ns, hold -0.69 ns
before repair at the slow corner), with 110,823 cells and 1.772 mm2. With the
passages free, the placed design overflows by 68 tracks. grt-04 went on to
detailed routing (route-01), and route-02 brought the overflow after the tree
to 1,354 tracks. Its remaining overflow lies in the
store's central corridor (x = 1800 um, y below 400 um) and along the east and
west edges below the bank groups, where the scan_en tree, leaf clock nets and
the write data of banks 14 and 15 meet. The scan chains and the scan_en tree
still cross each mouth about 110 times a channel, and were not changed.
