# Gianyar-EFC

Gianyar-EFC is the vectoring error-feedback collector of an eight-port G.fast
distribution-point chip. It takes error reports from eight byte-wide
AXI4-Stream ports on the DSP clock, rebuilds the clipped error samples at a
common scale and correlates each one with the probe sequence of every
disturber, in eight 16-bit saturating complex accumulators held in eight
512 x 32 SRAM banks. Software loads the 1024 x 8 probe table and reads and
clears the results over AXI4-Lite. The block is one flat level,
`gianyar_efc`, in sky130hd at 75 MHz, so its sign-off timing is the flat
timing.

![Placed design, run r02](runs/img/placed.png)

## Status

The design is placed, not routed, and not signed off. The bench,
coverage and mutant figures come from `make ci` on commit cd9a957, the
placement figures from run r02 on commit 449ac4e (`runs/`). The clock tree,
routing, GDS and a whole sign-off run are the next work.

| Target (customer's requirements)                    | Measured                                          | Source                  |
|-----------------------------------------------------|---------------------------------------------------|-------------------------|
| Core clock 75 MHz at ss_100C_1v60 with 5% OCV       | setup slack +0.71 ns, TNS 0, ideal clocks         | r02, detailed placement |
| Hold met at ss and ff                               | not measured (no clock tree)                      | open                    |
| Uncertainty 0.4 ns setup, 50 ps hold                | in both SDCs; early sign-off `sdc` passes         | `make ci`               |
| DSP clock 52.992 MHz, asynchronous                  | crossings bounded at 10 ns; `constrained` passes  | `make ci`               |
| AXI4-Lite clock = core / 2, synchronous             | timed as synchronous, 0.25 ns pin skew added      | SDC                     |
| Report streams 10.4 ns in and out                   | in the SDC; early `sdc` passes                    | `make ci`               |
| AXI4-Lite 10.7 ns                                   | in the SDC; early `sdc` passes                    | `make ci`               |
| Probe strobe and interrupt 4.7 ns                   | in the SDC; early `sdc` passes                    | `make ci`               |
| Modes: functional, scan shift at 25 MHz             | two SDCs, ten chains, early run in both modes     | `make ci`, r02          |
| Insertion delay at most 3.5 ns, skew at most 0.6 ns | not measured (no clock tree)                      | open                    |
| Utilization 44% at the start, aspect 1.0 to 1.25    | 37.5% at the floorplan, aspect 1.045              | r02, open item          |
| Pins: streams west, AXI4-Lite north, clock SW       | all 228 ports on their planned edges              | r02, floorplan check    |
| Signals on met1 to met4, grid on met4 and met5      | settings hold it; not routed yet                  | floorplan check         |
| Static IR drop at most 3% per rail                  | not measured                                      | open                    |
| Sustained rate, 8000 pair updates per kcycle        | 8000 (round change gap 3 cycles)                  | bench, workload run     |
| About 34,000 cells                                  | 49,701 at LANES = 8, 45,404 at LANES = 4          | r01                     |
| Functional ECO                                      | not started                                       | open                    |

Closed: the specification, the protocol models, the RTL of every unit at
full size, the bench (11 runs pass, coverage 98.8% of lines and 99.1% of
branches, mutants 26 of 30 and 18 of 20 in control logic), both SDCs, the
flow to detailed placement with scan, and timing at placement. The
sign-off tool's gate-level check passes all 11 runs from four starts on the
synthesized netlist (run outside CI); the final netlist does not exist yet.

Open, in `signoff/pending` or below:

* Utilization at the floorplan is 37.5% against 44%, because the planned
  arrangement fixes an outline that the measured area does not fill
  (42.7% once placement has buffered the design).
* A trial global route of r02 overflows by 30,697, mostly over the banks
  beside the read channels and the spine, and in the west band. Wider
  channels (100 um spine, 80 um read channels) brought a trial down to
  9,085. The lanes' 32-bit read-back words, which all travel to one
  multiplexer in the arbiter (256 wires across the array), are the largest
  single load on the channels.
* The SDC limits every net to a 0.5 ns transition, which the SRAM pins
  need but the cells do not. It makes placement repair slow and adds area.
* Forwarding at 1 to 4 cycles is checked by the pipeline model only: the
  ports cannot produce samples to one word closer than 5 cycles apart, and
  the kit SRAM model returns the new word on a same-edge read and write.
  Two mutant survivors lie there.
* `make ci` took 27 minutes on a clean clone of cd9a957, over its 20-minute aim, most of it in
  timing-driven global placement.

## Tools

The project needs the machine's tools where they lie: the `signoff`
command (sign-off, not part of this repository), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, KLayout and the
sky130A kit in `$PDK_ROOT` with its SRAM macros. `make model` also needs
Debian's `rumur`.

| Command            | Does                                                                 |
|--------------------|----------------------------------------------------------------------|
| `make ci`          | the test command: function checks, flow to global placement, checks |
| `make bench`       | the testbench runs on the RTL                                        |
| `make model`       | the Murphi models (outside CI)                                       |
| `make place`       | the flow through detailed placement                                  |
| `make synth-lanes` | cell count and area at LANES = 8 and 4                               |

## Documents

`doc/` holds the design specification, the interface specification, the
unit interfaces, the floorplan, the protocol models, the test plan and the
design review. `runs/` holds the run table and a record of each run.
