# ldpc start, run 3: a new run on commit 52cabc9, outside the window

Commit 52cabc9 shortens the register block's settings send, so that the
settings reach a waiting frame within 4 bus cycles plus 4 decoder cycles
of a stream reset again. The first way tried to carry it into the start
was a new run of the stock flow from synthesis, with the period (660 ps),
SDCs and flow settings of run 2 (`ldpc-start-2.md`). It missed setup by
more than the 10% of the core period that a start may miss, so it was not
frozen, and the start became run 2 with the register block carried in by
an ECO (`ldpc-start-4.md`).

`make ldpc-start LDPC_CORES=10` with `LDPC_FROZEN` at 52cabc9 (commit
3409213) took 31 minutes on an otherwise idle machine. The release's first
stages (`make release-first RELEASE_BLOCK=ldpc RELEASE_CORES=8`) signed it
off, judged it and ran its decks. Its noise measure was stopped in its
first pass, once the ECO had routed.

## Against run 2

| Figure | Run 2 (74a08a0) | Run 3 (52cabc9) |
| --- | --- | --- |
| Setup WNS, func/SS | -35.73 ps (5.4%) | -66.38 ps (10.06%) |
| Setup TNS, func/slow | -1,646.17 ps | -5,404.97 ps |
| Failing endpoints, func/slow | 121 | 173 |
| Hold WNS, func/fast | 8.60 ps | 7.61 ps |
| Slew pins over the limit, slow corner | 2 | 0 |
| Cells after synthesis | 25,295 | 25,533 |
| Standard-cell area | 4,425.0 um2 | 4,447.3 um2 |
| Utilisation, sign-off's figure | 66.0% | 65.9% |

The worst path is of the same family as run 2's, from `w1_position`
through the index compare into `app_new`. The RTL change is 36 lines of
the bus domain's register block, but synthesis gave 238 more cells and
placement a different die, and the miss grew by 30.65 ps. The period was
not steered, since the start's clock is part of the specification and the
releases were judged at 660 ps.

## Sign-off

Stage start-signoff, `--only timing,layout,size,equiv,rtl,structure,crossings`:

    OPEN  slack        47 of 48 items passed
          fail setup/func/SS: -0.066382 ns (at least 0), decoder.w1_position[3]$_DFF_P_/Q to
               decoder.lane[3].node.app_new[0]$_SDFF_PP1_/D; 173 of 6604 endpoints miss, by 5.405 ns in all
    PASS  placement grid macros size structure equiv parasitics electrical crossings corners
          power routing rtl ir clocks constrained sdc exceptions

The decks passed (drc on 36 of 121 windows, 11,480 stock markers; lvs).

## Per-scene figures

The release's judge on sign-off's SPEF, in ps:

| Scene | Setup WNS | Setup TNS | Failing | Hold WNS | Slew | Cap |
| --- | --- | --- | --- | --- | --- | --- |
| func/slow | -66.38 | -5,404.97 | 173 | 22.87 | 0 | 0 |
| func/fast | 176.63 | 0 | 0 | 7.61 | 0 | 0 |
| sync/slow | 106.36 | 0 | 0 | 22.87 | 0 | 0 |
| sync/fast | 346.89 | 0 | 0 | 7.61 | 0 | 0 |

The requirements give the start a setup WNS of 5 to 10% of the period,
and 66.38 ps is 10.06% of 660 ps. No release ran on this layout, and
`runs/ldpc-start.figures` was not written from it.
