fetch-02: sizing the fetch rule to five places and scout reads
=============================================================

With five queue places and scout reads (fetch-01), the specification needs a
rule that bounds the entries that leave the head at once, keeps the late
second row's timeline legal (start WAIT, three WAITs that pass at once, a
row, two such WAITs, a PLAY and a second row), and is met by the RTL while
APB reads take aged slots. The testbench's rule checker fails a run whose
generated timeline breaks a rule, and its ``fetchrate`` run plays random and
edge timelines at the rules' bounds on every channel, with back-to-back APB
reads of each running channel's own timeline half. Each version of the rule
was run at both sizes on the RTL of commit ``a6d88a8`` (``signoff run
... --only lock,design,bench`` and extra ``fetchrate`` seeds).

Result
------

.. code-block:: text

   rule                                                     late branch   fetchrate
   A  entries <= 6 + samples/3 in any stretch, a row          legal        fails both sizes: a pulse or row one
      counting as two, all its pulses counted                             cycle late (2-word PLAY, six expired
                                                                           WAITs, a row of 3-word alternatives)
   B  as A, a row counting as one, the stretch's last         legal        fails both sizes, every seed:
      entry's pulse not counted                                            (1) a second row behind the first row's
                                                                           marker and three PLAYs after five
                                                                           expired WAITs, 2 cycles late;
                                                                           (2) a PLAY after two PLAYs and five
                                                                           expired WAITs, 1 cycle late;
                                                                           (3) WAITs behind a 9-word PLAY,
                                                                           which leave while it plays
   C  B, and at most three consecutive WAITs that pass at     legal        fails both sizes: a second row 2 to 4
      once                                                                 cycles late after a dense start (its
                                                                           stretch at the bound)
   D  C with a quarter of the samples, and a bound of four    legal        7 channels: one random timeline late
      for a stretch that ends at a row                                     (a PLAY after a 30-sample PLAY, two
                                                                           short PLAYs and runs of WAITs, its
                                                                           stretch at the bound of six);
                                                                           8 channels pass
   E  D with a bound of five, six for a stretch from the      legal        pass at both sizes, and sixteen more
      entry after the start WAIT                                           fetchrate seeds at each size pass

Diagnosis
---------

- The stretch rule credits a PLAY's samples to the entries behind it, but
  WAITs that pass at once behind a PLAY leave while it plays, one a cycle,
  while fetch brings one word every other cycle. Runs of five such WAITs
  after the start WAIT leave the queue (five places and the head) short by
  more than the scout reads can make up.
- A counts a row's own pulse, which cannot help fetch the row itself.
- The scout reads find one row beyond a full queue. A second row behind the
  first one's marker and three PLAYs is read in order, too late for its
  refill, when the stretch before it is at its bound: a row must arrive some
  ten cycles before it fires, for its four refill reads, and scouted words
  are read twice.
- The start WAIT leaves the head and the five places full; a stretch later
  in the timeline may begin with them partly drained, so its bound must be
  lower.

What followed
-------------

Rule E in the specification's execution rules (the fifth and sixth rules),
with the testbench's checker and generators held to it. The bounds rest on
these runs, not on a proof; the specification says so. The late second
row's timeline is legal under E (its first seven entries are at the bound of
six, and the stretch up to the second row at the bound of four).
