release-1.0-check: checksums of release 1.0 and the ECO without its congestion report
====================================================================================

A clean clone of commit ``58b9fbb`` (the design, constraint, flow and ECO
files of release 1.0) in a folder of its own, with an empty ``build/``:
``make final`` on 8 threads (03:17 to 05:50), then ``make eco`` on 4
(05:50 to 07:05), with other runs on the machine. Its databases give
release 1.0's checksums (``scripts/db_checksums.py``: SHA-256, a GDS with
its date records zeroed), which the release record now lists.

On the clone's final database, the ECO script of commit ``a5961d7``, whose
global route no longer writes a congestion report, was run once more on 4
threads (``make eco ECO_BASE_DB=... ECO_OUT=build/eco_check``) beside the
clone's own ECO:

.. code-block:: text

   0afdd644b2c96eb1c5ac267414a4e7b34165267ae71c84065d57237d970dd1cf  6_final.odb, release 1.0's ECO
   0afdd644b2c96eb1c5ac267414a4e7b34165267ae71c84065d57237d970dd1cf  6_final.odb, without the report
   587c0928d352457de86ddcd8efbc8812854fbe4b7f7507a47359bb8cdf2437f5  6_final.def, both
   364fefbdd7827fa1aa869369a7d01c112ae3059f626dc7f81f4b26ab559e56e5  6_final.gds, both (199 date records zeroed)

Both ECOs ran the same two rounds (405 and 48 cells, 857 and 97 nets,
router and antenna violations 0). Release 1.0's ECO left its congestion
report of round 1 (1,757 bytes, horizontal congestion at band 2's
waveform strip) in the clone's root under the one-character name
(byte 0x04); the changed ECO left no such file. The ECO's database is
unchanged by the change.

The clone's flow repeated 1_synth.odb of the working checkout at commit
``8b4ccbe`` byte for byte (``0067870f...``), where the RTL takes the channel
count from a define, and the synthesized netlists of both agree once the
source paths in their attributes are stripped.

Later, the seven-channel flow of commit ``213d23b``, whose floorplan and
tree scripts gained the derivative's options (off for this size) and whose
RTL takes the channel count from a define, was run from a clean clone (the
CI run, then ``make cts``, 8 threads). Its ``1_synth.odb``,
``2_floorplan.odb``, ``3_place.odb`` and ``4_cts.odb`` equal this
rebuild's byte for byte (``4_cts.odb``: ``1265771d...``). No file that a
later stage of the seven-channel flow reads has changed since release 1.0,
but the stage stamps differ, because the RTL file's text changed; the
stages after the tree were not run again here.
