fetch-01: what the late branch row's repair may cost in area
===========================================================

A timeline with a start WAIT, three WAITs that pass at once, a row, two
more such WAITs, a PLAY and a second row played the second row's pulse one
cycle late on every channel of both sizes: the start WAIT held the head
while the five queue places filled with the WAITs and the first row's
marker, so the PLAY and the second row were read only after it left, at one
word every other cycle, and the second row's fourth first word was loaded a
cycle after the channel had to be armed. A trial with seven places had
played it on time. This run weighed the repairs by the die area that the
floorplan derives from the synthesized cells (52% of cells and SRAMs at
1.5:1), against the locked limit of 3,800,000 um2 for seven channels.

Each trial is ``make floorplan CHANNELS=7`` on the working checkout (synthesis
and floorplan only, 8 threads), with ``floorplan_size.tcl``'s count of cells
(scan twins, one tie cell for each tied pin, ABC's buffers left out). The
first line is the RTL of commit ``7eb8d3b``, in a worktree of its own.

Result
------

.. code-block:: text

   RTL                                              floorplan cells   core (um)            die (um2)
   before the repairs (7eb8d3b)                     898,641 um2       2355.8 x 1572.5      3,790,100
   eight queue places, SRAM cone with D-side reset  961,048 um2       2393.8 x 1598.9      3,914,500  over
   five places, SRAM cone with D-side reset         898,146 um2       2355.4 x 1572.5      3,789,350
   five places, scout reads, D-side reset           905,182 um2       2359.7 x 1576.3      3,805,222  over
   same, two tags merged, no scout stop flag        905,358 um2       2360.2 x 1576.3      3,805,990  over
   five places, scout reads, clocked clear reset    899,946 um2       2356.8 x 1572.5      3,791,630

The core keeps 416 rows up to 903,686 um2 of floorplan cells, so that is
the most that seven channels can hold under the limit.

Diagnosis
---------

- Each queue place is 34 scan flops and a clock gate in every channel,
  about 21,000 um2 of cells at seven channels for three places, so one place
  alone moves the die over the limit.
- The reset of the SRAM inputs' cones came first as a reset in the D logic
  (the library's flops all have a reset pin, tied high then, and the
  floorplan counts a tie cell for each tied pin). With five places that
  trial came out 495 um2 under the old RTL, but with the scout reads added
  the same reset cost 5,236 um2 more than a clear through the reset pins
  from a clocked copy of the core reset. ABC's mapping of the sequencer
  changes between these trials by more than the scout logic's own size, so
  the figures belong to whole trials, not to parts of them. The clocked
  clear moves no SRAM input between clock edges either.
- The scout reads (a 3-bit skip count, a found-row flag and a 2-bit read
  tag in each channel) came out at 1,305 um2 of floorplan cells over the
  old RTL in the last trial.

What followed
-------------

Commit ``a6d88a8``: five places with scout reads, and the SRAM cone's
registers cleared by ``qff_reset_clocked``. The fetch rule of the
specification's execution rules was then sized to what five places and the
scout reads can serve, and the testbench's ``fetchrate`` run plays it at its
bounds. What was not tried: narrower places for PLAY entries only, and a
second row buffer.
