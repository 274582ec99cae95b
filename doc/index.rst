Parowan-FSYNC
=============

Parowan-FSYNC is the frame synchronizer and least-squares channel and delay estimator of a
space-time coded telemetry receiver, hardened in IHP SG13G2 at 160 MHz from release 2.0, a grade
that also serves a chip clocked at 150 MHz. These documents describe
it:

- *Specification*, the structure, schedule, memories, clocking, floorplan and power grid.
- *Interface*, the ports, packets, registers, result packet, resets and ordering rules.
- *Front end*, the input FIFO, resets, decoder, derotator, capture and memories.
- *Estimator*, the estimator arithmetic, its schedules and the frame budget.
- *Estimator parts*, the register file, Farrow resampler, result packer and host functions.
- *Integration notes*, the views delivered and how to connect and configure the block.
- *Design review*, the faults found in the plan, their fixes and the tests that cover them.
- *Release notes*, releases 2.0 back to 1.0: what changed in each for the chip, the sign-off
  verdicts, the hand-off files and the listed misses.

The physical flow is described in *Physical flow* beside its scripts, and the layout runs in
*Layout runs*.
