First synthesis and the window depth
====================================

The first synthesis of the whole chip (all units, 90 pads, eight SRAMs, slow
corner, 10 ns clock, registers kept, no scan) was run on the RTL of the commit
that added the output path and file list, with the window at its planned 32
entries. It counted 50,656 cells against the requirements' estimate of about
32,000. The window alone was about 15,200 cells at 32 entries in its own trial
synthesis, and about 7,800 at 16.

``WINDOW_DEPTH`` moves the count most and the throughput not at all, so it was
set to 16, the smallest depth the requirements accept. The same synthesis then
counted 43,517 cells, still about 36% over the estimate. The rest of the count
is in units whose size follows from their function, not from a parameter:

.. list-table::
   :header-rows: 1

   * - unit
     - cells (unit trial synthesis)
   * - six link receivers
     - about 9,100
   * - six link buffers
     - about 13,000
   * - merge tree
     - about 3,900
   * - configuration registers and counters
     - about 5,800
   * - bunch window, output FIFO and port, ring
     - about 3,300

Nothing was padded or cut to approach the estimate. The count is an estimate
by the requirements' own words, and the difference is reported here and in the
README. The synthesis estimate of the layout showed a worst path from the
``ring_load`` pad into the ring shift register, which the constraints work
follows up.

.. list-table:: synthesis counts
   :header-rows: 1

   * - WINDOW_DEPTH
     - cells
     - registers
     - area with pads and SRAMs (um2)
   * - 32
     - 50,656
     - 11,541
     - 4,104,337
   * - 16
     - 43,517
     - 10,064
     - 3,972,547
