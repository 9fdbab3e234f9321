# Reduced fft, a register clone planted for sign-off

A register clone that takes part of a launch register's loads was planned as
a setup lever. Before it is built, one such clone was planted by hand in a
copy of the reduced fft start (`build/fft_ci/results/asap7/fft_ci/base/6_final.odb`,
routed, with fill) and judged by sign-off (`signoff` 1.6d) with the
configuration `signoff/fft_ci.toml`, whose `[frozen]` section compares the
result with that start and keeps `logic`, `pins` and `outline`.

`signoff help logic` says that equivalence handles "renamed, merged and
cloned registers". Its frozen section allows "only sizes, buffers, inverter
pairs, cloned gates and swaps of like pins" in the logic item, and adds
"Registers keep their names". No help topic gives a name form for a cloned
register, so two forms were tried.

## What was planted

The registers with the most loads on their output net are plain flops
without reset. Flops with an asynchronous reset have at most four loads.

| Register | Master | Loads | Reset |
| --- | --- | --- | --- |
| `core.stage[1].twiddle.rotator.sine_q[0]` | DFFHQx4_ASAP7_75t_SL | 21 | None |
| `core.stage[1].twiddle.rotator.sine_q[1]` | DFFHQx4_ASAP7_75t_SL | 18 | None |
| `core.stage[1].twiddle.rotator.cosine_q[0]` | DFFHQx4_ASAP7_75t_SL | 16 | None |
| `output_fifo.read_pointer[0]` | DFFASRHQNx1_ASAP7_75t_SL | 4 | RESETN on `net2865`, SETN on its tie net `net217` |
| `output_fifo.write_pointer[0]`, `input_fifo.write_pointer[2]`, `core.reorder.full[1]` and others | DFFASRHQNx1 | 4 | Yes |

`output_fifo.read_pointer[0]$_DFFE_PN0P_` was cloned, because it has a
reset and set to connect and its net is the one behind the full-size
block's failing output ports. Its QN net `output_fifo.read_pointer_next[0]`
drives the buffers `place2891` (BUFx6f, 25 loads) and `place2892` (BUFx2,
9 loads), which reach all 17 output ports of the sample clock (`out_re`,
`out_im`, `out_last`), and the half adder `_18829_` and inverter `_10170_` of
the next-pointer logic.

`scripts/plant_clone.tcl` does the edit in one openroad session. It removes
the filler and decap cells, opens an incremental global route, creates the
clone of the same master on the original and legalizes it with every other
cell locked, connects D, CLK, RESETN and SETN to the original's nets and
gives the clone a new output net. It then moves the half of the loads that
lie nearest the clone relative to the original, destroys the wires of every
changed net, routes, places the filler again and runs `global_connect` and
`check_placement`. The clone was placed 1.19 um east of the original and two
rows lower, and took the two buffers. The original keeps its name, its net
and the two next-pointer gates.

Run from the repository root, with `S` a scratch folder:

    export CLONE_START=build/fft_ci/results/asap7/fft_ci/base/6_final.odb
    export CLONE_RESULT=$S/clone.odb
    export CLONE_INST='output_fifo.read_pointer\[0\]$_DFFE_PN0P_'
    export CLONE_NAME='output_fifo.read_pointer\[0\]$_DFFE_PN0P__clone'
    export CLONE_NET='output_fifo.read_pointer_next\[0\]_clone'
    openroad -no_init -no_splash -threads 4 -exit scripts/plant_clone.tcl
    signoff run signoff/fft_ci.toml -D odb=$S/clone.odb --only frozen,equiv,placement,routing --out $S/signoff

The six changed nets (`output_fifo.read_pointer_next[0]`, its clone,
`clknet_4_8_0_clk_sample`, `_05898_`, `net2865`, `net217`) routed with no
router violation, and the script took 5.5 minutes on 4 threads. Two runs of
the script from the same start gave the same database, byte for byte.

## Result

Equivalence proves the register clone, but the frozen logic item refuses it
under either name:

    FAIL  frozen       2 of 3 items passed, 27 s
            fail logic: 18 changes: out_im[0] (its logic differs from output_fifo.read_pointer[0]$_DFFE_PN0P__clone.QN on), out_im[1] (...), out_im[2] (...), out_im[3] (...), out_im[4] (...) and 13 more
    PASS  equiv        6 of 6 items passed, 28 s

With the tool's own name form the list starts with the clone itself:

    fail logic: 18 changes: ecofix_r1_clone_1 (added), out_im[0] (its logic differs from ecofix_r1_clone_1.QN on), out_im[1] (...), out_im[2] (...), out_im[3] (...) and 13 more

Equivalence counted the clone as a register of its own and proved it:

    registers 1848 of 1848 registers' next states proved equal to the synthesised netlist
    resets 1848 of 1848 registers' resets and sets proved equal to the synthesised netlist

The frozen check cuts the logic at registers by name. The clone is an added
register, and every endpoint behind the moved buffers now reads from a
register that the start does not have. The 18 changes are the added clone
and the 17 output ports in the fan-out of `place2891` and `place2892`. Only
five items are printed, and `-v` prints no more, so for the first name the
clone's own "added" item is inferred from the count.

The alternative is to clone the first gate after the register. Both gates
tried pass every check run:

| Planted | New name | frozen | equiv | placement | routing | Nets rerouted |
| --- | --- | --- | --- | --- | --- | --- |
| `output_fifo.read_pointer[0]`, 2 of 4 loads | `output_fifo.read_pointer\[0\]$_DFFE_PN0P__clone` | Fail, 2 of 3 (logic: 18 changes) | Pass, 6 of 6 | Pass, 4 of 4 | Pass, 4 of 4 | 27 |
| `output_fifo.read_pointer[0]`, 2 of 4 loads | `ecofix_r1_clone_1` | Fail, 2 of 3 (logic: 18 changes) | Pass, 6 of 6 | Pass, 4 of 4 | Pass, 4 of 4 | 27 |
| `place2891` (BUFx6f), 12 of 25 loads | `ecofix_r1_clone_2` | Pass, 3 of 3 | Pass, 6 of 6 | Pass, 4 of 4 | Pass, 4 of 4 | 21 |
| `_10170_` (INVx2), 1 of 2 loads | `ecofix_r1_clone_3` | Pass, 3 of 3 | Pass, 6 of 6 | Pass, 4 of 4 | Pass, 4 of 4 | 21 |

## What it means for the lever

Sign-off 1.6d does not accept a register clone on this configuration, and no
name form changes that. The register-clone lever is therefore not built. The
tool clones the first gate after the register, or buffers its loads by
location, as it already can. On this block the first gate after the read
pointer is the placement buffer that drives the wide net, a driver that
the setup pass can already clone (`fft-plan-2.md`). A `[frozen]`
`except` entry could name the clone and each endpoint behind it, but that
takes those outputs out of the logic check and was not used.

## Not checked

Timing, electrical, clocks and the other sign-off groups were not run on the
planted databases, because the clones were planted for the logic checks
alone. DRC, LVS, antenna, structure and crossings were not run either. Only
the read pointer bit was cloned. A plain flop with many loads
(`core.stage[1].twiddle.rotator.sine_q[0]`, 21 loads) was not planted. The
script does not hold the wires of unedited nets as the tool's route does, so
the router changed 21 or 27 nets for 3 or 6 edited ones. The `clock_tree`
item of `[frozen]` is not kept in this configuration. Its help says that it
counts an added flop, which was not tried.
