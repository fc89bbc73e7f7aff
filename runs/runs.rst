=================
Jerash-SPF runs
=================

1 Run table
===========

The table below lists every run that reached a stage worth recording. Slack
is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty, and rests on the typical-only SRAM views, so every figure here is
an estimate until sign-off extraction. Cell counts leave out taps and fill.

===== ========================== ============ ========= ========= ======== ========= ===== ============ ========
Run   Stage reached              Netlist      WNS (ps)  TNS (ps)  Hold     Overflow  DRC   Cells        Area um2
===== ========================== ============ ========= ========= ======== ========= ===== ============ ========
R001  synthesis                  first full   -34.7     n/a       n/a      n/a       n/a   33,153       6,154
R002  detailed placement         R001         -43       -62       n/a      n/a       n/a   36,662       7,528
R003  final, sign-off timing     06:28        +43.4     0         +6.3     0         0     41,946       7,895
R004  whole sign-off, PASS       77f63f9      +49.8     0         +8.3     0         0     44,342       8,171
R005  whole sign-off, PASS       9452fd1      +83.1     0         +10.8    0         0     44,641       8,235
R006  whole sign-off, PASS       4c1e069      +60.5     0         +14.0    0         0     42,487       8,121
R007  whole sign-off, PASS       423ce7e      +96.5     0         +8.5     0         0     39,831       7,971
R008  whole sign-off, PASS       a97eb46      +96.5     0         +8.5     0         0     39,831       7,971
R009  whole sign-off, FAIL       trial        +70.4     0         -3.9     0         0     40,457       7,971
R010  whole sign-off, PASS       c20f85a      +96.5     0         +8.5     0         0     39,831       7,971
R011  whole sign-off, PASS       7aafdf7      +96.5     0         +8.5     0         0     39,831       7,971
R014  final, power figures       trial        n/a       n/a       n/a      0         0     50,438       8,852
R015  final, sign-off timing     trial        +56.3     0         +10.6    0         0     38,722       7,817
R016  final                      trial        n/a       n/a       n/a      0         0     38,804       7,850
R017  final, power figures       trial        n/a       n/a       n/a      0         0     40,925       7,940
R018  final, power figures       trial        n/a       n/a       n/a      0         0     38,730       7,836
R019  final, power figures       trial        n/a       n/a       n/a      0         0     38,773       7,821
R020  final, sign-off timing     trial        +24.6     0         n/a      0         0     40,255       7,927
R021  whole sign-off, FAIL       1637c9f      n/a       0         n/a      0         0     40,563       7,952
R022  whole sign-off, FAIL       9e8adec      n/a       0         >= 0     0         0     39,826       7,915
R023  final, power figures       trial        n/a       n/a       n/a      0         0     39,714       7,903
R024  final, port registers      trial        n/a       n/a       n/a      0         0     39,834       7,913
R025  whole sign-off, FAIL       78760f3      n/a       0         >= 0     0         0     39,856       7,918
R026  final, sign-off clocks     1008284      +44.5     0         +8.6     0         0     39,725       7,888
R027  whole sign-off, PASS       372e6df      +58.9     0         +9.9     0         0     39,656       7,894
===== ========================== ============ ========= ========= ======== ========= ===== ============ ========

2 Records
=========

Each run that decided something has a short record.

* :doc:`r001_first_synthesis` sets DFA_CONTEXTS.
* :doc:`r002_first_placement` sets the scan chain count and the next timing fixes.
* :doc:`r003_first_route` takes the design to GDS and through the sign-off timing checks.
* :doc:`r004_first_signoff` is the first whole sign-off, which passed.
* :doc:`r005_stage_gates` brings partial-load power under its limit.
* :doc:`r006_closure` takes each class of repair to its cause, adds the spare
  cells and the hand-off views, and is release 1.0, signed off under the
  release bars; its worst paths are in :doc:`r006_paths`.
* :doc:`r007_closure` takes the register and macro hold classes and the macro
  clock aim to their cause, and is release 1.1; its worst paths are in
  :doc:`r007_paths`.
* :doc:`r008_tests` signs off R007's layout again with the macro access
  checks of the bench, the stuck-at pattern set and DRC on every window, and
  is release 1.2.
* :doc:`r009_macro_clock_trial` tries delay buffers on the macro clock
  feeds, which met the aim at the tree but missed hold at LIT 0 by the
  sign-off's extraction, and was not adopted.
* :doc:`r010_tests` signs off R007's layout again with exact LIT read
  counts in the bench and the stuck-at patterns written as STIL, and is
  release 1.3.
* :doc:`r011_eco` adds STATUS.BACKPRESSURE to R007's layout by a
  metal-only change from spare cells, signs off the changed layout as the
  configuration jerash_spf-eco1 beside the unchanged one, and is release
  1.4.
* :doc:`r012_clock_baseline` takes the clock network power of release 1.4's
  layout apart by level, by root gate and into wire, pin and cell power, as
  the baseline of release 2.0.
* :doc:`r013_rtl_power` takes the register and clock power of release 1.4's
  layout to its groups of flops and cuts the wasted edges in the RTL, by an
  estimate from R011's traces until the next layout.
* :doc:`r014_clock_trials` builds the region clock plan in seven layouts,
  R014 to R020, and decides against root gate copies by the partial-load
  figure.
* :doc:`r022_release` is the first whole sign-off of the release 2.0
  layout, R021 failing the clock check on slew and free-trunk port
  registers, R022 on core_clk port skew at SS, and R025 on seven port
  registers of the confirm unit and ten clock pins of DFA context 1.
* :doc:`r026_bist_reset_shift` clears TABLES_VALID when a core reset cuts a
  BIST start, times shift mode with scan_en free, and builds R026 and R027,
  whose clock stage sizes clock drivers by slew and aims the port registers
  at their clock's mean.
