# ldpc start 4: run 2 with the settings send ECO of 52cabc9

Commit 52cabc9 shortens the register block's settings send. The word is
loaded at the edge that decides to send and the request toggles at the
next edge if the word equals CONTROL, in place of the four states IDLE,
LOAD, CHECK and COMMIT of 74a08a0. A new run of the flow on it missed
setup by 10.06% of the period (`ldpc-start-3.md`), so the change was
carried into run 2's layout (`ldpc-start-2.md`) by an ECO instead.

`make ldpc-start LDPC_CORES=8` (commit 9d4e400) found run 2 up to date at
74a08a0 and ran the settings send ECO after it:

1. Synthesis of the sources of 52cabc9 alone, as sign-off's reference
   netlist. It equals run 3's `1_2_yosys.v` byte for byte.
2. `blocks/ldpc/flow/settings_eco.tcl` cut the D pins of the request, word
   and sent flops and of the one-hot state flop `send_state[1]`, removed the
   other three state flops, then every logic and tie cell left without a
   load (38 cells), renamed the remaining state flop `registers.loaded`
   and added 23 RVT cells for the new send. The detailed placer moved only
   the new cells, by 1.7 um at most, next to the send flops.
3. `blocks/ldpc/flow/settings_eco_route.tcl` routed the 50 nets that lost
   or gained a pin, the two `clk_bus` leaf nets of the removed flops among
   them, with ecofix's ECO route and the wires of every other clock and
   dont-touch net held. It ended clean after 3 iterations in 377 s, and
   no other net's wires changed.
4. The flow's stream step wrote the GDS in 6 s.

    settings_eco: removed 38 cells
    settings_eco: added 23 cells
    settings_eco: 50 nets to route, 23 new cells
    ecofix: route: guarded attempt: 3 iterations, ended clean (the router's
            markers reached 0), 0 router markers, 0 unrouted, 0 released nets, 377 s

## Proofs

Sign-off's equiv proves the ECO's netlist against the synthesis of
52cabc9, and rtl against the RTL (52cabc9's register block, the rest
unchanged since 74a08a0). Both passed 6 of 6 items. On run 2's layout
without the ECO, rtl fails: the settings word reaches every decoder lane
through `max_iterations` and `offset`, and the check then finds no partner
for 1,289 of the RTL's registers. `signoff run --only
design,bench,gatesim` passed 14, 17 and 24 items, the gate-level runs on
the ECO's netlist among them.

## Against run 2

| Figure | Run 2 | Start 4 |
| --- | --- | --- |
| Setup WNS, func/SS | -35.73 ps (5.4%) | -35.73 ps (5.4%) |
| Setup TNS, func/slow | -1,646.17 ps | -1,646.17 ps |
| Failing endpoints, func/slow | 121 | 121 |
| Setup WNS, sync/slow | 84.48 ps | 84.55 ps |
| Hold WNS, func/fast | 8.60 ps | 8.60 ps |
| Slew pins over the limit, slow corner | 2 | 2 (the same pins) |
| Standard cells (fill, decaps and taps apart) | 29,181 | 29,166 |
| Standard-cell area | 4,425.03 um2 | 4,423.34 um2 |
| Wire length | 131,534 um | 131,582 um |
| LVT and SLVT share | 11.6% and 16.3% | 11.6% and 16.3% |
| Utilisation and row density | 66.0% and 65.8% | 66.0% and 65.8% |

Through the new cells, `clk_bus` setup has at least 468.17 ps of slack at
the slow corner and hold at least 25.28 ps at the fast corner (sta on
sign-off's SPEF, mode func).

## Sign-off

Stage start-signoff of `make release-first RELEASE_BLOCK=ldpc`:

    FAIL  electrical   17 of 19 items passed
          fail slew/func/SS: 2 pins over; worst _21691_/A 0.1004 ns (at most 0.1), _38002_/CON 0.1003 ns (at most 0.1)
          fail slew/sync/SS: 2 pins over; worst _21691_/A 0.1004 ns (at most 0.1), _38002_/CON 0.1003 ns (at most 0.1)
    OPEN  slack        47 of 48 items passed
          fail setup/func/SS: -0.035726 ns, decoder.w1_position[2]$_DFF_P_/Q to
               decoder.lane[12].node.app_new[0]$_SDFF_PP1_/D; 121 of 6604 endpoints miss, by 1.646 ns in all
    PASS  placement grid macros size structure equiv crossings parasitics corners power
          routing rtl ir constrained clocks sdc exceptions

The two slew pins are run 2's, for ecofix to clear. The decks (stage
start-decks) passed: lvs 7 of 7 items, drc 3 of 3 on 36 of the die's 121
windows, with 11,361 markers in 14 rules that stock blocks break too, the
same count as on run 2. The release's start
check failed on run 2's figures (cell area, wire length and the sync
scenes' setup WNS moved), and `scripts/release_summary.tcl figures` then
wrote `runs/ldpc-start.figures` from this sign-off and judge.

## Noise measure

The second pass of `make release-first` ran the release's noise measure
on this start (84 minutes, 9.0 GB at most). It did not settle:

| Pass | Window | noise_ps | hold_noise_ps | Window needed |
| --- | --- | --- | --- | --- |
| 1 | 20 ps | 16.9 ps | 7.0 ps (floor) | 34.0 ps |
| 2 | 34 ps | 19.6 ps | 7.0 ps (floor) | 39.4 ps |
| 3 | 40 ps | 20.1 ps | 7.3 ps | 40.4 ps |
| 4 | 41 ps | 20.8 ps | 7.4 ps | 41.8 ps |

    noise_ps: error: pass 4: noise_ps 20.8 ps and hold_noise_ps 7.4 ps need a window of 41.8 ps,
              more than its own of 41 ps, after 4 passes

On run 2 the same measure fitted in its fourth pass (18.9 and 7.3 ps at
41 ps). Each pass sets the next window to what the last one needed, and
the figure rose with the window, because a wider window reroutes more
nets (11,057 in pass 1, 17,451 in pass 4). A release on this start stops
at its noise stage.

## Per-scene figures

The release's judge on sign-off's SPEF, in ps:

| Scene | Setup WNS | Setup TNS | Failing | Hold WNS | Slew | Cap |
| --- | --- | --- | --- | --- | --- | --- |
| func/slow | -35.73 | -1,646.17 | 121 | 18.50 | 2 | 0 |
| func/fast | 186.79 | 0 | 0 | 8.60 | 0 | 0 |
| sync/slow | 84.55 | 0 | 0 | 18.50 | 2 | 0 |
| sync/fast | 342.19 | 0 | 0 | 8.60 | 0 | 0 |

## Not checked

The new cells were chosen and sized by hand, and no repair step of the
flow has seen them. The flow's own reports (`6_report`) describe run 2,
not this start. The routed database of a trial in a scratch folder with 6
route threads and that of `make ldpc-start` with 8 were byte for byte the
same. The ECO's scripts and the ecofix route were then frozen at commit
82d396d (comments changed only), and the two rebuilds that this caused
gave the same database again (sha1 57a6fae). Given this start instead of
run 2's, `settings_eco.tcl` stops on the missing state flop, exits 1 and
writes no database.
