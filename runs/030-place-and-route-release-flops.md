# Run 030: SDRAM DQ pads through instantiated I/O cells (stopped in placement)

The SDRAM output-enable routes had missed their 1270 ps budget on the whole
device since run 020 (-315 ps), and most of the path was the inverter that
nextpnr puts in front of a pad's T input when the pad is written as a plain
tristate. Commit f3e8294 instantiates each DQ pad's I/O cell (`TRELLIS_IO`,
read by synthesis as a black box ahead of the yosys library) and drives its
T input from a release flop that holds the inverse of the drive. The
netlist also carries the update pool change of run 029.

All four seeds stopped at the start of the annealing refinement, after the
pad flops had been fixed and the analytic placement had legalised:

```
pad flops: sd0_dq[0] X0/Y53/PIOA data X3/Y53/SLICEC.FF1 (563 ps), release X2/Y53/SLICEA.FF0 (184 ps)
pad flops: 128 pads fixed
Info: Running simulated annealing placer for refinement.
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)
```

The 32 release flops of a channel took their D input from one shared
inverter LUT (`!dq_drive`). The ECP5 packer pairs a LUT with a flip-flop on
its output even when the LUT has other loads, so each inverter went into a
cluster with one release flop, whose site the pre-place script then fixed
alone. We did not trace the assertion inside nextpnr any further. The fix
(commit 594b9c8) takes the inverter out: the scheduler's own register now
gives the release, active high, so the pad flops load straight from a flop
as the enable flops did before. Run 031 carries it.

With the I/O cells, the four PHYs placed and routed alone (`flow/phy_pads.sh`,
seed 1) route the release path in 184 to 996 ps against the 1270 ps limit,
where the enable path with its inverter took 538 to 1233 ps in run 020:

```
channel  data to pad (ps)  enable to pad (ps)  pad to IDDRX1F (ps)  IDDRX1F to re-time (ps)  over limit
      0        563 to 932          184 to 996             50 to 50              836 to 1579  0
      1        563 to 931          184 to 996             50 to 50              700 to 1309  0
      2        684 to 684          689 to 689             50 to 50              732 to 1354  0
      3        684 to 684          689 to 689             50 to 50              785 to 1590  0
check_pad_routes: every write path within its limit (1500 ps for data, 1270 ps for the enable)
```
