# Working on conv3d

## Locked files

The limits of each level (`signoff/*.limits.toml`), the frozen RTL (`rtl/`), the bench
(`tb/`) and the release 1.1 patch (`eco/release_1_1.patch`) are kept in a lock folder beside
the project. `signoff run` and `signoff lock` compare the checkout with it. To take a new lock,
copy it over the checkout, leaving out its pending lists, and commit what changed:

    rsync -rl --exclude pending LOCK/ .

where LOCK is the lock folder. A locked file is never edited in the checkout.

## Build folder

`build/` is not committed. Make it a link to a folder outside the checkout, so that CI and
release runs start empty:

    mkdir -p /var/cache/conv3d/build && ln -sfn /var/cache/conv3d/build build

A stage reruns when the content of its inputs changes, not their dates (the stamps under
`build/*/stamps`).

## Levels and targets

| level | configuration | build | main targets |
|---|---|---|---|
| conv3d, release 1.0 | signoff/conv3d.toml | build/conv3d | `make gds`, `make handoff` |
| conv3d-eco, release 1.1 | signoff/conv3d_eco.toml | build/eco-1.1 | `make eco-1.1`, `make handoff-1.1` |
| conv3d_1g, release 1.2 | signoff/conv3d_1g.toml | build/conv3d_1g | `make eco-1.2`, `make handoff-1.2` |
| conv3d_compact, release 1.3 | signoff/conv3d_compact.toml | build/conv3d_compact | `make eco-1.3`, `make handoff-1.3` |

`make NAME-1.2` runs NAME for the 1 GHz grade (`make GRADE=1g NAME`), and `make NAME-1.3` for the
compact derivative (`make GRADE=compact NAME`). `make signoff` rebuilds all four from a clean build
folder and signs each off (flow/signoff.sh).

Revision 2 is the frozen RTL and bench with `eco/release_1_1.patch` applied to a copy under
`build/eco-1.1/src`, from which the 1.1 ECO is built. The grade and the derivative build from
`build/rev2/src`, where `eco/reset_crossings.patch` follows it, so a change to their RTL is a
further patch after these two.

## Rules of thumb

- Recipes call make through `flow/make.sh`, so `make -n` of any target prints and runs nothing.
  Keep it that way: a recipe never names make's own variable. A dry run writes no stamp either,
  and in a clean checkout it stops at the library set (build/lib), which only a real run makes.
- Run the layout tools with a pinned thread count (`THREADS=8`), so runs repeat exactly.
- Give `signoff run --only` its own `--out` folder, since a run empties its folder, and run one
  whole sign-off at a time.
- The synthesis, layout, simulation and equivalence tools are named only under `tools/`.
