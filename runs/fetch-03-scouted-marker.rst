fetch-03: a scouted row's marker without a read, and the SRAM access enable
==========================================================================

Within the fetch rule of the specification (rule E of fetch-02), a timeline
of a start WAIT, two two-word PLAYs, three WAITs that pass at once, a row of
two-word alternatives, a WAIT, a six-word PLAY, a WAIT and a second row
played its second row a cycle late on the channels of one slot phase, at
both sizes. The five queue places hold words 1 to 5 while the start WAIT
waits, so scout reads find the first row; once the start WAIT left, fetch
read the row's word 0 again for its queue marker, and the second row came
one fetch slot later. The same bench also had to carry the SRAM access
enable for the clocked reset (design review R14), whose first trial moved
the pair's slot phase.

Each RTL version was built with the testbench in Verilator (the bench's own
files, 7 and 8 channels, ``+period_ns=7``) and run on the new ``scoutrow``
run and on ``fetchrate``, ``latebranch``, ``workload``, ``resets`` and other
runs, with extra seeds where named.

Result
------

.. code-block:: text

   version                                                   scoutrow              other runs
   0  RTL of commit a6d88a8                                  fails both sizes:     pass
                                                             row 2 late on one
                                                             slot phase, with and
                                                             without reads
   1  marker pushed as a queue entry without a read in the   not run               fetchrate fails (wrong samples):
      cycle after the grant that reads past the row, when                          the read past the row was a second
      the queue has room for two                                                   row, taken while the next-row
                                                                                   buffer still held the first
   2  as 1, only once the scouted row has left the           fails 7 channels     fetchrate seeds 1 to 9 pass
      next-row buffer, else the old marker read                (aged reads)
   3  marker as a position outside the queue places          fails both sizes      fetchrate seeds 1 to 16, latebranch,
      (marker_pending_q, marker_ptr_q), no place needed      with aged reads      workload pass
                                                             only (1 to 4 of 7
                                                             and 2 to 4 of 8)
   4  3, and a head entry that leaves in the read's cycle    passes 7 channels,   fetchrate fails (wrong samples): a
      (not a decision) frees a place for that read            seeds 1 to 3         head that took the marker freed no
                                                                                   place, and the queue overflowed
   5  4, a head that takes the marker frees no place         passes both sizes,   fetchrate seeds 1 to 16 but 6,
                                                             seeds 1 to 13       latebranch, workload, resets,
                                                                                   delays+resets, apberr, r1+notwaiting,
                                                                                   r5+fetchrate pass at both sizes;
                                                                                   seed 6 fails a status read (below);
                                                                                   synthesis: 907,694 um2 of floorplan
                                                                                   cells, 417 rows, die 3,808,251 um2,
                                                                                   over the 3.8e6 limit
   6  5 without the second read of word 0: the marker is     passes both sizes,   fetchrate seeds 1 to 20 (seed 6
      set in any cycle after no grant, once no earlier        seeds 1 to 20       after the model's correction), every
      scouted row's marker is outside the queue and at                             bench run at both sizes pass;
      most four entries are ahead; the head's load                                 floorplan cells 899,238 um2, 416 rows
      multiplexer shared with the WAIT compare's

   SRAM access enable (qff_reset_clocked)
   a  third stage; reset out = stage 3, enable = stage 2     both sizes' benches pass; the release of the SRAM-side
      and stage 3                                           registers moves a cycle later than the bridge's ready
                                                            flag's, which leaves an APB write one cycle of margin,
                                                            none when the core's synchronizer takes a third edge
   b  two stages; reset out = stage 2, enable = stage 1      proof passes (fails with either half left out); benches
      and stage 2                                           pass; release timing as before the enable

Diagnosis
---------

- A scouted row cost three reads (two scout reads and the marker read)
  where an in-order row costs two, and its marker took a queue place.
  Version 3 gives the marker neither: it is a position behind the entries
  queued so far, taken with the grant that reads past the row. Version 6
  also drops the second read of word 0 that versions 1 to 5 kept while the
  row was still in the next-row buffer, and with it the read kind and
  multiplexer terms that put version 5 over the die-area limit.
- With an aged APB read taking one of the channel's slots in the same
  window, the second row was still a slot late: the queue counted the head
  entry that left in the read's cycle as occupied, so a scout read went to
  a word that was read again two cycles later. Version 5 counts that place
  as free, except for a decision, which settles too late in the cycle for
  the fetch request.
- Seed 6 of ``fetchrate`` at seven channels stops a channel by ``RUN`` = 0
  in the cycle in which its third row fires. The design counts that
  decision, as the interface (channel control) gives; the reference model
  skipped the head's work in that cycle. The model was corrected.

What followed
-------------

Version 6 and enable b are the RTL of the layout runs route-12 and
ch8-route-06. The specification's fetch rule is unchanged but for the row
bound, which holds wherever the stretch begins. The bounds still rest on
these runs and fetch-02, not on a proof.
