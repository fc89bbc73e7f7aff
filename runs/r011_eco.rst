==================================================
R011 Metal-only ECO: STATUS.BACKPRESSURE in 1.4
==================================================

1 Run
=====

R011 adds STATUS[6] BACKPRESSURE to the routed layout of R007 by a
metal-only change and signs off both layouts. The RTL of release 1.3 stays
as released. The change is eco/rtl.patch and eco/bench.patch, applied to a
copy under build/eco/src, which is synthesized and simulated. The ECO stage
(flow/eco_backpressure.tcl) reads the base's routed database, finds the
spare groups and the tapped nets by query, wires the flag from spare cells,
routes the changed nets again and writes the final database, DEF, netlist
and SPEF, from which make writes the GDS and the views.

The base was built on this machine from a clean checkout by make through
GDS and views, and its power figures equal R010's (partial 5.8488 mW, idle
1.1476 mW of 15.8858 mW). A partial sign-off of the base (slack only) gave
the figures before the change below. ``make eco-signoff
SIGNOFF_ARGS=--record`` then made the ECO's power figures, ran the whole
sign-off of the configuration jerash_spf-eco1 with the record, and ran the
own checks on the ECO's netlist. The sign-off gave SIGNOFF PASS with 31
checks passed and its fault caught (r011_eco_signoff_report.txt), and wrote
the figures of jerash_spf-eco1 to runs/signoff.csv; the record was committed
as 7aafdf7. The own checks that followed passed until the slack figures,
which stopped in shift mode on the read path, which that mode leaves
untimed. Commit 6fba40c prints that path as untimed in shift, and
``make eco-slack eco-reset-x-bad eco-slack-bad eco-mutants`` then passed on
it, so every own check of the ECO has passed on the code of 6fba40c, over
these two calls.

The release run, ``make signoff SIGNOFF_ARGS=--release`` in the same
checkout on commit 6fba40c, gave SIGNOFF PASS for jerash_spf under the
release bars with 31 checks passed, the record and 22 faults among them
(r011_base_release_report.txt), then the base's own checks and figures,
which passed, and SIGNOFF PASS for jerash_spf-eco1 under the release bars
with 32 checks passed, the record and its fault among them
(r011_eco_release_report.txt). The ECO's own checks passed after it, and make ended with status 0. This is release 1.4.

The design review of the change (Jerash-SPF Design Review, section 6) read
the interface text and the planned mapping while the ECO stage was tried
once on a scratch build, before any layout was signed off or committed. Its
findings changed sections 5.1, 5.2 and 5.7 of the interface, the
specification, the reset check and the ECO script.

2 Spare cells and nets
======================

The flag's logic takes the group nearest the ingress acceptance register
and the read path the group nearest the read-data register of bit 6, as the
ECO stage found them:

===========  ====================================================  =====
Group        Cells used                                            Count
===========  ====================================================  =====
spare_r2c2   nand2_0, nand2_1, nor2_0, nor2_1, inv_0, dff_0        6
spare_r3c2   nor2_0, buf_0, nand2_0, nand2_1, inv_0                5
===========  ====================================================  =====

The stage tapped the nets below, each chosen by function among the nets
that carry it and nearest its gate, and routed 21 nets again: the eleven
new nets eco_*, the tapped nets net3557 (s_axis_tvalid), net2987
(s_axis_tready), _2454_ (ENABLE and TABLES_VALID), net2075 (core reset),
u_ctl_regs._0662_ (CTRL strobe), u_ctl_regs._0142_ (STATUS decode) and
u_ctl_regs._0214_ (read data bit 6, which gave its load to the new merge
gate), the clock leaf clknet_leaf_28_core_clk and the tie nets of the two
groups. The sign-off's frozen check counted 0 cells added, removed, resized
and moved and 21 nets rerouted, and kept ports, pins, pin order, outline,
placement and base layers.

A first trial left the clear term's NOR2xp33 driving the 50 um wire between
the groups, and the sign-off found a 428 ps slew at the far gate at SS,
over the kit's 320 ps. A spare BUFx2 of the read group now drives that wire,
and the electrical check passes.

The picture shows the rerouted nets (``make eco-picture``):

.. image:: ../doc/eco_layout.png

3 Timing
========

Worst slack by mode and corner before (base, partial sign-off of slack) and
after the change (the whole sign-off of jerash_spf-eco1 in R011), in ps:

======  ======  =========  =========  ========  ========
Mode    Corner  Setup 1.3  Setup 1.4  Hold 1.3  Hold 1.4
======  ======  =========  =========  ========  ========
func    SS      96.5       96.5       26.9      26.9
func    TT      216.5      215.3      19.7      19.7
func    FF      275.3      273.6      8.5       8.5
bist    SS      96.5       96.5       26.9      26.9
bist    TT      216.5      215.3      19.7      19.7
bist    FF      275.3      273.6      10.8      10.8
shift   SS      4,198.3    4,198.3    26.9      26.9
shift   TT      4,357.4    4,337.0    19.7      19.7
shift   FF      4,417.2    4,402.7    8.5       8.5
======  ======  =========  =========  ========  ========

The worst setup slack at SS and the worst hold slack in every mode equal
release 1.3's to the tenth of a picosecond. At TT and FF the worst setup
slack fell by 1.2 to 20.4 ps, well clear of zero; the paths behind those
figures were not read.

The slack through each path of the change, from ``make eco-slack`` on the
sign-off's parasitics of the ECO's layout, in ps:

=====  ======  ===============  ===============  ================  ===============
Mode   Corner  Set              Hold term        Clear             Read
=====  ======  ===============  ===============  ================  ===============
func   SS      312.9 / 51.4     312.9 / 51.4     298.9 / 238.9     464.8 / 204.5
func   FF      436.4 / 23.3     436.4 / 23.3     617.8 / 113.5     728.6 / 76.7
bist   SS      312.9 / 51.4     312.9 / 51.4     298.9 / 238.9     464.8 / 204.5
bist   FF      436.4 / 23.3     436.4 / 23.3     617.8 / 113.5     728.6 / 76.7
shift  SS      4,574.6 / 65.5   4,574.6 / 65.5   4,349.6 / 313.7   untimed
shift  FF      4,783.8 / 26.7   4,783.8 / 26.7   4,659.6 / 142.4   untimed
=====  ======  ===============  ===============  ================  ===============

Each cell gives setup and hold slack, through the nets
eco_backpressure_refused (set), eco_backpressure_hold (the flag's hold
term), eco_backpressure_keep (clear) and eco_read_data6 (read). The set and
hold-term figures are equal, as both nets lie on the one chain of gates
into the flop. In shift the read path ends at the read-data register behind
the control unit's clock gate, which the shift mode leaves untimed. The
least slack through the change is 298.9 ps of setup (clear, SS) and 23.3 ps
of hold (set, FF).

4 Power and IR drop
===================

The own power figures on the workload, partial and idle runs of the patched
bench on each routed netlist (standard cells, TT):

==========  ===========  ===========  ==========
Load        Release 1.3  Release 1.4  Change
==========  ===========  ===========  ==========
Full        15.8858 mW   15.8875 mW   +1.7 uW
Partial     5.8488 mW    5.8524 mW    +3.6 uW
            (36.8%)      (36.8%)
Idle        1.1476 mW    1.1492 mW    +1.6 uW
            (7.2%)       (7.2%)
==========  ===========  ===========  ==========

The sign-off's power on its own workload rose from 63.5837 mW (R010) to
63.5853 mW, and its static IR drop stayed at 0.99% (6.93 mV). Power and IR
rest on the typical-only SRAM views and are estimates.

5 Checks
========

The own checks on the ECO's netlist, from ``make eco-checks``:

===============================================  ==============================================
Check                                            Result
===============================================  ==============================================
Reset check, RTL and routed netlist              14 outputs known; STATUS known and the flag
                                                 clear after both resets and each alone
Idle enables, RTL and routed netlist             no macro enable in 8,000 idle cycles
Memory BIST, RTL and routed netlist              pass; stuck bits in HASH2, LIT1, HIST3 and
                                                 DFA1 caught
Scan shift through the 18 chains                 pass, longest chain 766, 13,260 flops
Stuck-at patterns for the changed netlist        2,923 patterns, test coverage 92.68%
                                                 (R010: 2,948, 92.69%), capture test coverage
                                                 89.57%; 8 patterns and 8 forced faults
                                                 simulated; STIL written, 8 patterns from it
                                                 simulated
Patched bench on the routed netlist              workload, resets and tables pass
Mutants of the changed lines                     13 of 14 caught; the one that drops BIST_BUSY
                                                 from the CTRL strobe is argued to change no
                                                 output (eco/mutants.mk)
Bad inputs                                       the reset check fails on a flag that no reset
                                                 clears; the slack script stops on a layout
                                                 without the change
===============================================  ==============================================

The sign-off's fault eco_spare_input_open leaves the enable input of the
flag's first gate on its tie net in a copy of the ECO script; the copy's
layout failed the equiv check, with the next state of the read-data
register of bit 6 differing from the synthesis netlist. The sign-off's own
gatesim check ran the twelve runs of the patched bench on the synthesis
netlist and on the routed netlist, each from four start states (24 items
passed), its equiv check proved the routed
netlist against the patched synthesis netlist, and its rtl check against
the patched RTL, with 174 of 41,639 compare points on random simulation as
in release 1.3.

The equivalence checker had been run before only on placed netlists. On
the routed netlists, the base's against its RTL and the ECO's against the
patched RTL, it first found no partner for two kinds of cell that the
layout adds after placement: the scan lock-up latches, and the copies of a
clock gate that the clock tree makes beside a macro, at whose output (the
clock pin of history bank 1) it reported a difference. Pairing the
registers one to one, allowing copied gates or either polarity, and the
mode that frees the registers gave no proof. The proof now reads a copy of
the routed netlist (tools/proof_netlist.py) in which each lock-up latch,
shown to feed only scan inputs, is a wire, and each copied gate, shown to
take the enable, test enable and ungated clock of its original, is joined
to that original. With it the base's routed netlist is proved equal to the
RTL of release 1.3 (``make equiv-final``). The ECO's routed netlist keeps
the base synthesis's cell names, which the patched synthesis's hints do not
know, so its proof takes two steps (``make eco-equiv``): the patched
synthesis netlist equals the patched RTL, and the routed netlist's proof
copy equals that synthesis netlist from a reset of both domains held for 8
cycles, registers free. Both gave EQUIVALENT. These steps were added after
the release commit and run by hand; ``make signoff`` does not run them.

6 Not checked
=============

* The equivalence checker proves the ECO's routed netlist only from a
  reset, as above, and the proof is not part of ``make signoff``.
* DRC read the sign-off's own draw of 68 windows on the ECO's GDS; the
  further seeds that cover every window were chosen for release 1.3's
  layout and were not run on it.
* The latency of each sink of the rerouted clock leaf was not compared
  with release 1.3's; the sign-off's clock checks pass.
* The worst paths at TT and FF, which moved by up to 20.4 ps, were not
  read.
* No run makes a CTRL write wait at the edge before its response, and the
  flag before both resets have been applied is not checked (testbench
  limits).
