# Coupar-TPG

Coupar-TPG is the charge-and-TDC pulse combiner of a hadron calorimeter
trigger-primitive ASIC, in ASAP7 at a 1.002 GHz core clock. Eight lane
partitions (`tpg_lane`) each take one 64-bit front-end link, check and buffer
its frames, and process one channel per core cycle. The top (`coupar_tpg`)
aligns the bunch count, holds the APB registers and one 256 x 32 template SRAM
per lane, and sums and compresses the towers into 8 x 12-bit trigger
primitives. The design is described in [doc/specification.rst](doc/specification.rst)
and its ports and registers in [doc/interface.rst](doc/interface.rst).

**Status: not signed off.** The layout picture and the figures below come from
the runs named in the table; see "Open items".

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core_clk period | 998 ps | not yet measured | |

## Using the repository

The project needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of the open flow in `$FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the landing test: model tests, sign-off's lock, design and bench checks at both levels, the lane flow through global placement with its checks, equivalence of that netlist, early sign-off at both levels, floorplan check |
| `make synth` | synthesis of both levels |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

Make `build/` a link to a folder outside the checkout before a long run.

## Open items

See [signoff/pending](signoff/pending) and [runs/](runs/).
