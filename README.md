# wurren-rtp

wurren-rtp is the DMA read tag and bandwidth partitioner of a 400G NIC host
interface. It takes read requests from eight queue-engine ports, charges them
in bytes against per-port deficits and per-function quotas and token buckets,
gives each admitted read one of 512 PCIe tags, and returns tags and
completion-buffer credits as the completion headers come back. It runs at
1.0 GHz on the ASAP7 PDK with twelve two-port 128x64 SRAMs and is implemented
flat. The specification is [doc/plan.rst](doc/plan.rst), the port-level
behaviour [doc/interface.rst](doc/interface.rst).

![Routed layout of change 2](doc/images/routed-change2.png)

The picture shows the routed change-2 revision (run `eco-2`, made by `make
readme-picture`): SRAM pairs along the south edge, logic above them, every
pin on the north edge. It differs from the base revision
([doc/images/routed.png](doc/images/routed.png), run `signoff-3`) only in
the cells that the change orders add (297), remove (8) and resize (102).

## Targets and results

The base revision gave **SIGNOFF PASS** under `--release`, with the locked
limits judged and nothing of its own pending, in the whole sign-off run
`signoff-4` (commit 4547711, a clean clone beside the locked limits, `make
signoff LEVELS=base SIGNOFF_FLAGS=--release`), as it had in `signoff-3` at
823ed20 on the same layout. Every run that decided something has a record
in [runs/](runs/runs.rst). Timing and power figures rest on the SRAM's
typical-only timing view and are estimates where a path touches an SRAM.

| Target | Specification | Measured, base revision | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, OCV 5%, 30 ps | 1.0 GHz, slack >= 0 | +25.3 ps (func), sign-off slack passes in both modes at SS, TT and FF | `signoff-4`, 4547711 |
| Hold at SS and FF, 8 ps | slack >= 0 | +32.4 ps at SS, +21.6 ps at TT, +6.4 ps at FF | `signoff-4`, 4547711 |
| Time-reference clock | 156.25 MHz, asynchronous, 190 ps | constrained; crossings, sdc, constrained and exceptions pass sign-off | `signoff-4`, 4547711 |
| Grant rate, sustained workload | >= 0.998 | 0.9988 | `signoff-4`, 4547711 |
| Completion rate, sustained workload | >= 0.998 | 0.9988 | `signoff-4`, 4547711 |
| Latency without contention | <= 8 cycles | 7 cycles | `signoff-4`, 4547711 |
| Size | about 50,000 cells estimated; planned at 60,078 after the first synthesis | 60,078 cells at synthesis (TAGS = 512), 18% above the estimate | `synth-1`, 94243eb |
| Outline | 2:1, long edge north, 46%; die at most 29,920 um2 | die 244.62 x 122.31 um (29,919 um2), 46.0% at floorplan | `signoff-4`, 4547711 |
| Pins | north edge, hub's order | all 1,280 on the north edge in order | `signoff-4`, 4547711 |
| SLVT share | <= 32% of cells | 5.5% of logic cells in the final layout | `signoff-4`, 4547711 |
| Routing layers | signal M1 to M7, power M8 and M9 | signal on M2 to M7; routing, DRC and LVS pass | `signoff-4`, 4547711 |
| Static IR drop, SRAMs at 2 mW | <= 3% per rail | VDD 1.33%, VSS 1.39% | `signoff-4`, 4547711 |
| Slew, capacitance, fanout | Liberty's and the SDC's | all within; register clock pins 32.1 ps at TT (sign-off's 60 ps), SRAM clock pins 28 to 34 ps at TT | `signoff-4`, `closure-1`, 4547711 |
| Change orders' reserve | 60 ps on the two loops | +111.3 ps shared-credit loop, +111.5 ps deficit loop | `closure-1`, 823ed20 |
| Power, sustained workload at TT | reported | 112.3 mW, 90.2 mW of it the SRAMs (estimate) | `signoff-4`, 4547711 |
| Testbench | every run passes | 12 of 12, on RTL and netlists | `signoff-4`, 4547711 |
| Mutants | 85% of 30, 70% of 20 control | 96.7% and 95% (29 of 30, 19 of 20) | `signoff-4`, 4547711 |
| Coverage | 90% of lines and branches | 99.4% and 99.0% | `signoff-4`, 4547711 |

The change-order revisions have partial sign-off figures only (see Status).

## Status

The RTL is frozen at commit b39085d. From there on, every RTL change needs
a reason from a report, a review or a failing test, named in its commit.

The base revision is closed. Its layout, built since commit 823ed20,
sizes each SRAM's clock buffer for its load and holds the change orders'
loops to their reserve (`closure-1`), and the change orders start from its
routed database. `signoff-3` gave SIGNOFF PASS under `--release` at
823ed20, and `signoff-4` again at 4547711 with the later testbench (the
tick-phase test of `mutants-4` and the tests of review rows E2, E9 and
E10), on a layout equal to the first. `runs/signoff.csv` still holds
`signoff-2`'s figures, which both runs met within 2%.

The two change orders are specified, reviewed and tested as patches in
[eco/](eco/README.rst), with their sign-off configurations in `signoff/`.
Each is a proved netlist edit on the routed database of its start
(`flow/eco1.py`, `flow/eco2.py`, laid by `flow/eco.tcl`): change 1 adds 154
cells and removes 8, change 2 adds 143, no cell moves, and each final
netlist is proved equal to its patched RTL by the equivalence checker (run
`eco-2`). Sign-off without `--release` passed slack (setup +23.5 ps at
SS, hold +6.6 ps at FF), equivalence, frozen, routing, DRC and LVS on both
revisions (`eco-2`), and the clock, SDC, constraint and exception checks
(`eco-3`). `make signoff` signs off each level (`LEVELS`), and `make
handoff` builds the views of the base and of change 2.

Release 1.0 is not marked, and it waits on design review E15. No change
revision has had a whole sign-off run, and none can pass a release while
the slow-host phase of the testbench's workload run fails (listed in
`signoff/pending`): sign-off's power, IR and gate-level checks take that
run, and its coverage and mutant checks need every run to pass. Four trial
edits of the shared-pool hold and the replay streamer on change 1
(`eco/e15`, run `hold-1`) give 0.860 to 0.877 grants a cycle against the
0.882 that the run asks for, and 0.871 is the best of those that keep a
held read from being starved. The base's deferred store limits them: at
the floor one decision in ten fails, each failure costs a second decision
at its replay, and the streamer serves one list at a time. Closing E15
needs a change to the base's deferred store and hold rules, outside the two
change orders. The base, change 1 and change 2 then each need a whole
release run at one design commit, and the change revisions a first
`--record` run for `runs/signoff.csv`.

Known weaknesses, none of them failed by sign-off:

- The block is 18% larger than the statement of work's estimate of about
  50,000 cells (the planned size is now the synthesized count,
  `runs/synth-1.rst`).
- Hold at FF has 6.4 ps, on an SRAM write path.
- The SRAMs are clocked 11 to 34 ps after the registers' mean, by their
  BUFx24 clock buffers, on purpose (`closure-1`).
- Under sustained overload with the host answering after more than 26
  cycles, the grant rate falls to about one in eight cycles while the pool
  is mostly free, because replays of deferred lists are served one list at
  a time (design review E15). No workload of the base's sign-off reaches
  it; change 1 moves the fall to 20 cycles, and the change revisions' bench
  fails on it at 24. Four trial edits reached at most 0.877 of the 0.882
  asked (`hold-1`).
- Change 1 takes 70.3 ps of the shared-credit loop's slack, 10.3 ps more
  than the 60 ps reserve, and leaves +41.0 ps (`eco-2`).
- The rtl check rests 42 compare points on random cycles; DRC ran on a
  sample of the die's windows; LVS traces metal only (the kit has no LVS
  deck).

The block is flat, so it has one level. Sign-off's slack check on the whole
layout is its flat timing, and no separate flat-timing script exists.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks, then synthesis,
floorplan, power grid, scan insertion and placement through the stitched
global placement, proves that netlist equal to the RTL, runs
`signoff run --early` on the placed DEF and holds the placed design to the
floorplan and scan targets, runs a scan shift through every chain, a
four-state check of the control outputs after reset, and the utilization
and SLVT figures. `make project-checks-fails` shows each of the project's
own checks refusing its bad input.

`make signoff` signs off each level of the block in turn: the base
revision, change 1 laid on its routed database and change 2 laid on
change 1's. For each level it rebuilds the layout from a clean checkout,
with its picture and, for the base and change 2, its hand-off views, then
runs the whole `signoff run` with the level's configuration
(`signoff/rtp_top.toml`, `rtp_top_eco1.toml` or `rtp_top_eco2.toml`), whose
reports and parasitics go to `build/signoff/` under the configuration's
name. Then come the clock-tree measurement and the closure figures with
those parasitics, the floorplan check on the final layout, the project's
own checks on the final netlist, and the cases that each check must
refuse. A change revision has no floorplan or placed stage of its own, so
its checks take the base's floorplan, and the clock measurement's bad case
is the base's placed design. Its RTL runs read the patched RTL in
`build/ecoN/src/`. Every level runs even when another fails, and the
target fails if any part of any level failed.

`LEVELS` chooses the levels (default `base eco1 eco2`). For example,
`make signoff LEVELS=eco2` rebuilds the databases of the base and change 1
that change 2 starts from, and signs off change 2 alone. The base takes
about five minutes to GDS on four threads. Its `signoff run` took about
4 hours 35 minutes in `signoff-3` and 4 hours in `signoff-4`, and up to 30 GB of memory, nearly all of
it in the audit of the port constraints, which traces each of the 1,042
inputs on its own. `SIGNOFF_FLAGS` is passed to the run of every level.
`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`; a
release run (`SIGNOFF_FLAGS=--release`) compares its figures with that
file instead and cannot renew it.

Other targets: `make place` (through detailed placement), `make gds`,
`make handoff` (the hand-off views of the base in `build/rtp_top/handoff/`
and of change 2 in `build/eco2/rtp_top/handoff/`, each with a timing model
at SS, TT and FF written from the routed layout one corner a session, the
abstract LEF, SPEF, netlists with and without supplies, GDS and both SDC
files), `make picture`, `make model` (the Murphi models, outside CI;
needs Debian's rumur), and `make -C tb/unit` (the unit benches). `make closure-paths` lists the
loops of the change orders, the worst endpoints by class, the hold buffers
by class and the SRAM clock pins, with the parasitics of the last sign-off
run. `make rc-correlate` times the routed base with those parasitics, with
the flow's placement and global-route estimates and with the flow's own
extraction, compares clock insertion and the 200 worst setup endpoints, and
fits the layer values of `flow/wire_rc.tcl` to sign-off's nets
(`RC_SPEF` names another SPEF). `make rc-correlate-fails` shows it
refusing a missing or cut-off SPEF and a layer without wires. `make -f eco/eco.mk eco1` (or `eco2`) makes a copy of the sources with
the change orders' patches applied, and `make -f flow/eco.mk eco1` (or
`eco2`) lays the change on the routed database of its start, in about two
minutes a change, and proves the revision's netlist equal to its RTL.
`make -f flow/eco.mk eco-fails` shows both proofs refusing a wrong
revision (about 20 minutes, most of it the checker's budget).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS counts as
  signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step
  each runs. Everything that names them stands in `tools/`.
- OpenROAD for pictures and the floorplan check, Verilator, and KLayout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation model of the SRAM macro |
| `tb/` | top-level testbench and reference model; `tb/unit/` unit benches |
| `model/` | Murphi models of the protocol and the admission pipeline |
| `constraints/` | one SDC per mode |
| `flow/` | one Tcl script per layout stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, model notes |
| `eco/` | the change orders as patches of the specification, RTL and testbench |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions |
