# wurren-rtp

wurren-rtp is the DMA read tag and bandwidth partitioner of a 400G NIC host
interface. It takes read requests from eight queue-engine ports, charges them
in bytes against per-port deficits and per-function quotas and token buckets,
gives each admitted read one of 512 PCIe tags, and returns tags and
completion-buffer credits as the completion headers come back. It runs at
1.0 GHz on the ASAP7 PDK with twelve two-port 128x64 SRAMs and is implemented
flat. The specification is [doc/plan.rst](doc/plan.rst), the port-level
behaviour [doc/interface.rst](doc/interface.rst).

![Routed layout of the change-2 revision](doc/images/routed-change2.png)

The picture is the routed change-2 revision of run `held-pool-3` (`make
readme-picture`): SRAM pairs along the south edge, logic above them, every
pin on the north edge. Both change orders were laid by script on the base
revision of the same run, whose picture is
[doc/images/routed.png](doc/images/routed.png). How to place, connect and
time the block is in [doc/integration.rst](doc/integration.rst).

## Release 1.0

Release 1.0 is not marked. The design files of commit fd2648f passed
release runs of the base (`signoff-5`) and change 1 (`signoff-6`), and
change 2's run failed only its record check (`signoff-7`). Four faults of
the deferred store were then found and fixed, so those runs are kept only
as the record of that design:

| Fault | Run record | RTL fix |
|---|---|---|
| A head that the scanner wakes as the hold pointer takes it is replayed twice and granted twice | `hazard-1` | cac57bc |
| A held head is not replayed on a wake at once, and a head on a shared pool is not offered again after a release of its own function | `own-release-1` | 2b5a6de |
| A held head is replayed only while both shared pools are live, whichever pool it waits on | `held-pool-1` | 406c534 |
| A held head that misses on its tag bank or its order waits on both shared pools, although it passed on both | `held-pool-2` | 79a6c07 |

The base laid out again from the RTL of 8758af8 (`held-pool-3`) passed a
whole sign-off run with `--record` (`signoff-13`, SIGNOFF PASS, 28
checks), which renewed its record. Both change orders laid on it by
script are proved equal to their RTL and fit the disturbance limit of 300:
change 1 takes 200 cells (191 added, 9 moved) and change 2 146
(`held-pool-3`). Change 1 passed a whole run with `--record` (`signoff-14`, SIGNOFF PASS,
29 checks), which renewed its record. Change 2's whole run (`signoff-15`)
passed sign-off's 29 checks, but the project's scan checks after it found
chain 7 broken: change 2's script had moved a hold buffer on the chain to
the rounded length. The script is mended (811e438), and the mended change
2 passes the scan checks and a partial run of frozen, equiv, slack,
electrical, structure, routing and lvs (setup +30.3 ps, hold +8.9 ps), but
has no whole run yet, so its figures below are those of `signoff-15`. Release 1.0 will be marked once every revision has
passed a release run (`make signoff SIGNOFF_FLAGS=--release` in a clean
clone). A release run allows no open item, so it cannot pass while the
floorplan's utilization stands in `signoff/pending`.

## Targets and results

Each figure names the run that made it. The base's figures come from its
whole run `signoff-13` (design files of 4211990), the change revisions'
from their whole runs `signoff-14` and `signoff-15` on the same design
files. Every run that decided something has a
record in [runs/](runs/runs.rst). Timing and power figures rest on the
SRAM's typical-only timing view and are estimates where a path touches an
SRAM.

| Target | Specification | Base revision | Change revisions |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, OCV 5%, 30 ps | 1.0 GHz, slack >= 0 | +32.7 ps, passing in both modes at SS, TT and FF | +30.5 ps for change 1, +30.3 ps for change 2 |
| Hold at SS, TT and FF, 8 ps | slack >= 0 | +34.2, +22.2 and +12.1 ps | +34.3, +22.3 and +12.2 ps for change 1; +34.3, +20.5 and +8.9 ps for change 2 |
| Time-reference clock | 156.25 MHz, asynchronous, 190 ps | constrained; crossings, sdc, constrained and exceptions pass | the same for each change |
| Grant rate, sustained workload | >= 0.998 | 0.9988 | 0.9988 for each change |
| Completion rate, sustained workload | >= 0.998 | 0.9988 | 0.9988 for each change |
| Latency without contention | <= 8 cycles | 7 cycles | 7 cycles for each change |
| Grant rate with a slow host (design review E15) | >= 0.98 of what the reads in flight allow | 0.997 to 1.000 of every bound | 0.997 to 1.000 of every bound for each change |
| Change orders | at most 300 cells added plus moved each | \- | change 1: 200 (191 added, 9 moved); change 2: 146 added; each proved equal to its RTL |
| Size | about 50,000 cells estimated | 62,930 cells at synthesis, 26% above the estimate, 76,823 placed | change 2: 63,914 cells at synthesis, 77,039 placed |
| Outline | 2:1, long edge north, 46%; die at most 29,920 um2 | die 244.62 x 122.31 um (29,919 um2), locked; 47.87% at the floorplan, open | same outline, held by `frozen` |
| Pins | north edge, hub's order | all 1,280 on the north edge in order | unchanged, held by `frozen` |
| Routing layers | signal M1 to M7, power M8 and M9 | signal on M2 to M7; routing, DRC and LVS pass | routing, DRC and LVS pass |
| Static IR drop, SRAMs at 2 mW | <= 3% per rail | 1.33% VDD, 1.39% VSS | 1.33% VDD, 1.39% VSS for each change |
| Slew, capacitance, fanout | Liberty's and the SDC's | all within | all within |
| Change orders' reserve | 60 ps on the two loops | +107.4 ps on the shared-credit loop, +91.4 ps on the deficit loop (`make closure-paths` on the parasitics of `signoff-13`) | change 1 leaves +98.7 ps on the shared-credit loop, change 2 +38.9 ps on the deficit loop, with the parasitics of their whole runs (`make closure-paths`, `signoff-14`, `signoff-15`) |
| Power, sustained workload at TT | reported | 114.8 mW, 90.2 mW of it the SRAMs (estimate) | 114.8 mW for each change |
| Testbench | every run passes | 16 of 16 bench items, on RTL and netlists | 16 of 16 for each change |
| Mutants | 85% of 30, 70% of 20 control | 100% and 90% (30 of 30, 18 of 20 control; survivors 93 and 104) | 100% and 90% for each change (18 of 20 control; survivors 93 and 104) |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches | 99.4% of lines, 98.9% of branches for each change |

## Status

The RTL was frozen at commit b39085d. The freeze was lifted for design
review E15 at commit 41de91a, and every RTL change since names E15 or the
review finding that it answers. The freeze is declared again at commit
fd2648f, which ends that work. It was lifted four times since, each time
by an RTL change that names its failing runs or reports: cac57bc for the
`hazard` run (`hazard-1`), 2b5a6de for three cases of the `shared` run
(`own-release-1`), 406c534 for two more cases of that run
(`held-pool-1`), and 79a6c07 for one more (`held-pool-2`), with 8758af8,
which keeps the credit decision's nets for change 1's limit (`eco-9`,
`held-pool-3`) and changes no function. The freeze stands again from
8758af8. The change orders' patches were rebased onto it.

The base carries the new replay and hold rules of the specification
([doc/plan.rst](doc/plan.rst), Replay and Shared-pool holds): heads that
wait on a shared pool are replayed speculatively while the pool is live,
and after 3 misses a head holds both shared pools, one head at a time. The
rules were chosen from trials on the slow-host phases (`replay-1`), checked
by the protocol models (`make model`, [doc/models.rst](doc/models.rst)) and
by a fresh review, whose findings are rows E16 to E24 of
[doc/design_review.rst](doc/design_review.rst). The testbench's `slowhost`
run holds the grant rate to 0.98 of what the reads in flight allow with the
host at 24 to 2,000 cycles, and it passes on the base and on both change
revisions.

The base is laid out from the final RTL on the outline recorded at the
first freeze, with the flow's wire values fitted to sign-off's extraction
(`rc-1`), slew repairs that see the scan and test enables, repairs that
keep the synthesized logic (`closure-3`), and a free site beside each gate
of eight inputs or more at global placement (`held-pool-3`). It was laid
out again from the RTL of 8758af8, and both change orders were laid on it
by `flow/eco1.py` and `flow/eco2.py` (`held-pool-3`). The scripts of the
forms of change 1 that `eco-7` tried and dropped stay in
`runs/eco-7-decision.patch`, which applies at commit 8f02d54 and is used
by no build.

Open:

- The mended change 2 (811e438) has no whole run yet (`signoff-15`). No
  revision has had a release run. Whole runs took 1 hour 46 minutes for
  the base, 1 hour 50 minutes for change 1 and 1 hour 46 minutes for
  change 2, two or three side by side, nearly all of it the port audit,
  whose two timing sessions were held by hand to a core each at a raised
  priority (`taskset`, `renice`; `signoff-13` to `signoff-15`).
- The floorplan's utilization, 47.87% of the locked core against the
  statement of work's starting utilization of 46%, stands in
  `signoff/pending`. The replay and hold rules add about 474 um2 of cells
  at the floorplan, the hold's own pool register and its read of the
  record at the hold pointer about 700 cells more (`held-pool-1`), and the
  outline is a locked goal.

Known weaknesses, none of them failed by sign-off:

- The block is 26% larger than the statement of work's estimate of about
  50,000 cells (62,930 at synthesis, `signoff-13`).
- A mix of 4 KB and 256-byte reads that the pool's credits bind, rather
  than one grant a cycle, reached only about 0.97 of its credit bound in
  trials (`replay-1`): one decision a cycle, in arrival order, can't fit the
  lengths to the credits free. The `slowhost` run's mix is bound by one
  grant a cycle and is met.
- Two of the 71 mutants of the replay and hold logic survive the
  testbench, and a third is caught only because it exceeds the repeat
  limit of the draws at the release edge (`mutants-7`); `make
  replay-mutants` fails while they survive (`mutants-8`). The two change
  the number of misses that starve a head or the step at which a hold
  turns strict, which the ports don't show (see `tb/README.rst`).
  Sign-off's draw caught 18 of 20 control mutants on every revision
  (`signoff-13` to `signoff-15`). Mutant 93 only changes where the round robin resumes
  after an idle cycle, which can change the order of two heads that become
  ready in the same cycle. The specification does not fix that order, so
  no test was written for it. 104 is equivalent as before.
- A configuration write to the function of a held head turns its record
  into a wake at once, and a miss keeps that record, so the held head is
  replayed back to back until it is granted, as the specification's
  Shared-pool holds and wake rules state. Streams beside it then lose a
  slot to each replay, as the `shared` run's case beside full ports shows
  for a head replayed every 8 cycles (0.874 grants a cycle against
  0.9985). The `shared` run's bucket write to a held head relies on these
  replays.
- A request that finds no free tag in any bank, with every tag held, is
  recorded as a miss on its tag bank, a wake at once, even when it is also
  short of a shared tag. The specification's table of misses says that a
  bank miss follows a pass on the counts. Such a head skips the live-pool
  rule and is replayed at every round of the scanner, or back to back while
  it holds. No check compares the two.
- The reference model keeps a function's refill slack at its current rate
  and cuts tokens above a lowered burst only at the next grant, so a write
  that lowers the rate or burst of a streaming function can make it report
  a correct grant as over the bucket. No bench run does that; the random
  probe of `own-release-1` met both.
- The `hazard` run meets the duplicate grant of `hazard-1` only at one
  alignment of the traffic. On the change revisions' RTL without the fix
  it passes, so only the base's RTL serves as its bad input. The wait
  bound of a starved head was not derived again for the fix, which lets
  the hold pointer pass a head that the scanner wakes.
- About 30 random runs in each set of `hazard-1` (100 to 504 runs) did
  not drain within 40,000 cycles, with or without the fix, all with a request on
  every port every cycle or 4 KB reads every third cycle. They were not
  examined.
- The shared run's draws at the release edge are decided against the
  holder's replays, which the ports do not show. A trial in which the
  holder is decided first is repeated one cycle later, up to four times;
  the base, change 1 and change 2 each repeat trial 4 twice.
- The protocol models leave out the live-pool rule and keep no held part
  after a tag miss (see [doc/models.rst](doc/models.rst)).
- The rtl check rests some compare points on random cycles; DRC ran on a
  sample of the die's windows; LVS traces metal only (the kit has no LVS
  deck).

The block is flat, so it has one level. Sign-off's slack check on the whole
layout is its flat timing, and no separate flat-timing script exists.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks, the
`hazard` run on the RTL and on the RTL without its fix (`make hazard-run`
and `make hazard-run-fails`), then synthesis,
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
about two minutes to GDS on four threads on the machine of `record-2`.
A whole `signoff run` of one level took about 1 hour 45 minutes there,
nearly all of it the audit of the port constraints, which traces each port
on its own in two single-threaded timing sessions. It needs up to 33 GB in
its first minutes, while every mode and corner is timed at once, and about
15 GB after that, so two whole runs can't share a 48 GB machine
(`record-2`), unless the second one runs with `-j 4`: the change revisions'
runs shared it so at up to 36 GB (`signoff-11`, `signoff-12`).
`SIGNOFF_FLAGS` is passed to the run of every level.
`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`; a
release run (`SIGNOFF_FLAGS=--release`) compares its figures with that
file instead and cannot renew it.

Other targets: `make synth-units` (the cell count of each unit, from a
synthesis that keeps the units), `make replay-mutants` (mutants of the
replay and hold logic through the whole testbench, `make
replay-mutants-fails` for its bad inputs), `make hazard-run` (the
testbench's `hazard` run alone, since sign-off's bench takes twelve runs
at most; `HAZARD_DESIGN` names a revision's design file), `make place` (through detailed
placement), `make gds`,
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
`eco2`) lays the change on the routed database of its start, in about five
minutes a change, and proves the revision's netlist equal to its RTL.
`scripts/frozen_except.py` then writes change 1's removed and moved cells
into the `[frozen]` exceptions of its sign-off configuration.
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
