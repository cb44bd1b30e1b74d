# Glazing-SMS shadow sampler

`shadow_sampler` is the cascaded shadow-map sampler of an automotive cockpit GPU: one
block, used by all six shader cores, that takes fragments in light space, picks the
innermost of four shadow-map cascades, fetches a 2x2 depth footprint from that cascade
and the next, compares and filters both, and returns an 8-bit lit fraction. It is
hardened flat in ASAP7 at 1.0 GHz with two fragment lanes and eight 256x64 SRAMs.

![Routed block, signal layers M2 to M7](doc/images/routed.png)

The picture shows the signal wiring of the routed block (M2 to M7), drawn by
`scripts/layout_picture.py` from the final DEF of *Sign-off 1* in `runs/`. The four
dense vertical bands are the SRAM pin channels: the even cascades' SRAMs stand above the
centre line and the odd ones below, each pair facing a shared channel, with the lanes'
front ends in the west.

## Status

The block is **signed off**: `make signoff` from an empty build folder at commit
6c34252 ended with `SIGNOFF PASS shadow_sampler: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`, and the project's own checks passed in the same run
(*Sign-off 1* in `runs/`). A `--release` run on the same build at ad4e8f4 passed as
well. The RTL is frozen at a2f9deb. `signoff/pending` is empty.

| Target | Required | Measured |
|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup slack +49.7 ps (func, SS) |
| Hold | met at FF, 10 ps uncertainty | +7.7 ps (func and shift, FF) |
| Peak throughput | 1.0 fragment per lane per cycle | 1.000 |
| Sustained throughput, workload | at least 0.8 | 0.922 |
| Latency | at most 18 cycles | 14 |
| Placed cells | about 50,000 | 52,030 (43,138 at synthesis) |
| Utilization | 46% at the floorplan | 46.5% at the floorplan, 53.1% routed |
| Outline | 1.3 to 1, fixed at RTL freeze | 189.864 x 146.070 um die |
| SLVT share | at most 28% | 7.1% |
| Static IR drop | at most 2% per rail, SRAMs at 3 mW | 0.80% (5.6 mV) |
| Reserved M7 tracks | every third track empty | 989 of 989 free in the DEF and the LEF |
| Scan | full scan, two modes | 24 chains deliver in shift; shift timing met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS |

Every figure is from *Sign-off 1* at commit 6c34252 (build and own checks in the same
`make signoff`). Paths into and out of the SRAMs rest on their typical-only timing view
with a 10% derate, so those slacks are estimates.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing: model tests, the bench with coverage and mutants, short runs at one and three lanes, synthesis, placement, the placed checks, equivalence of the placed netlist, the early sign-off and the floorplan check |
| `make signoff` | every stage from synthesis to the GDS with the timing ECO, the hand-off views, the project's own checks and the sign-off command |
| `make synth`, `make floorplan place cts grt route eco final` | single stages into `build/` |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC into `build/views/`, with the M7 track report |
| `make own-checks` | the M7 track report, the Vt share, the scan shift run and the reset run |
| `make sim`, `make lanes` | every bench run in the simulator, four-state, at two lanes and at one and three |
| `make model` | the protocol models (needs the Debian package rumur; not in CI) |

`make ci` is the test command; `.ci/run` installs what it needs and calls it.

The project needs the installed tools named in `tools/README.rst`, OpenROAD-flow-scripts
with its ASAP7 platform, and the sign-off command `signoff`, which judges the block
(`signoff run signoff/shadow_sampler.toml`). Which tool runs each step is described in
`tools/`. `build/` may be a link to a cache folder; every result rebuilds from the
committed files.

## Documents

- `doc/specification.rst`: arithmetic, pipeline, buffers, ring, clocks, resets, floorplan and the derived sizes
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: views, reserved tracks, clocks and power for the top level
- `doc/design_review.rst`: the review findings and what covers each
- `doc/verification.rst`: the test plan and the project's own checks
- `doc/model.rst`, `doc/protocol_models.rst`: the reference model and the protocol models
- `runs/`: the run table and a record of each run that decided something
