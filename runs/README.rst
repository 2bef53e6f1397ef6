Runs
====

Every layout run that decided something gets a row here and a short record
beside this file. Timing is at the slow corner in the functional mode, hold the
worse of the slow and fast corners: with ideal clocks and estimated wires at
place, propagated clocks from cts, global routes at groute, and the router's
extraction at route. Area is the standard-cell area without the SRAMs and fill.
``layout.png`` shows the latest routed layout (``make layout-picture``).

======================= ====== ======== ======== ========= ======== ===== ==========
Run                     Stage  WNS (ns) TNS (ns) Hold (ns) Overflow DRC   Area (um2)
======================= ====== ======== ======== ========= ======== ===== ==========
``r01_first_place``     place  -0.294   -17.2    -0.542    0.0996   --    1,511,085
``r02_narrow_die``      place  -0.079   -0.079   -0.446    --       --    1,544,528
``r03_clock_tree``      cts    0.001    0        0.029     --       --    1,626,265
``r04_global_route``    groute -2.10    --       --        no       --    --
``r05_bank_channels``   route  -0.014   -0.032   0.057     no       0     1,668,178
``r06_port_buffers``    route  0.001    0        0.043     no       0     1,655,063
``r07_r11_closure``     route  -0.845   -5.58    0.062     no       0     1,650,376
  (r07a)
``r07_r11_closure``     route  0.021    0        -0.015    no       0     1,661,392
  (r08)
``r07_r11_closure``     groute stopped  --       --        yes      --    --
  (r09, r10)
``r07_r11_closure``     route  0.053    0        0.055     no       0     1,683,094
  (r11a)
``r12_signoff``         route  0.051    0        0.055     no       0     1,682,782
``r13_clock_tree``      route  0.056    0        0.052     no       0     1,724,271
  (r13f)
``r13_clock_tree``      route  0.056    0        0.052     no       0     1,724,281
  (r13h)
``r14_clock_tree``      route  -0.011   -0.011   0.077     no       0     1,753,937
  (r14a)
``r14_clock_tree``      route  0.087    0        0.066     no       0     1,726,627
  (r14b)
``r14_clock_tree``      route  0.092    0        0.073     no       0     1,703,743
  (r14c)
``e02_eco_timing``      route  0.054    0        0.051     no       0     1,725,244
  (b10, on r13h)
``e03_eco_r14c``        route  0.088    0        0.048     no       0     1,705,351
  (make eco, on r14c)
``l01_lowpower``        route  -0.053   -0.723   0.054     no       0     1,705,852
  (a1)
``l01_lowpower``        route  0.053    0        0.064     no       0     1,729,127
  (a2)
``l01_lowpower``        route  0.067    0        0.061     no       0     1,707,601
  (a3)
``f01_fill_trial``      fill   0.134    0        0.091     --       --    1,703,743
  (F, on r14c)
``l02_lowpower_fill``   fill   0.275    0        0.096     --       --    1,707,601
  (b3, on a3, re-read)
``f02_dense_fill``      fill   0.117    0        0.096     --       --    1,703,743
  (on r14c)
``l03_sram_taps``       route  0.270    0        0.094     no       0     1,707,601
  (on a3)
``r17_mended_layouts``  route  0.067    0        0.066     no       0     1,750,148
  (r17)
``r17_mended_layouts``  route  0.103    0        0.085     no       0     1,730,834
  (r18)
``r17_mended_layouts``  route  0.051    0        0.074     no       0     1,761,933
  (r19)
``r17_mended_layouts``  route  -0.076   -0.076   0.071     no       0     1,727,661
  (r20)
``r17_mended_layouts``  route  -0.100   -0.357   0.070     no       0     --
  (e10, on r20)
``r17_mended_layouts``  route  0.023    0        0.062     no       0     1,722,695
  (l05)
``r17_mended_layouts``  route  0.060    0        0.070     no       0     1,686,757
  (l07)
``r21_clock_trim``      route  -0.120   -0.852   0.049     no       0     1,766,315
  (r21)
``r21_clock_trim``      route  -0.130   -1.192   0.049     no       0     1,767,398
  (e11, on r21)
``r21_clock_trim``      route  0.051    0        0.055     no       0     1,672,538
  (l08)
======================= ====== ======== ======== ========= ======== ===== ==========

The fill rows are the timing check with fill (``make check-fill-timing``) on the
extraction that sees the fill as grounded metal, with the flow platform's
Liberty as sign-off reads it. The f01 row was read by the check's first
version, which read the constraints before the wires; l02's row was read
again at commit e301ccc, which reads the wires first (setup was +0.326 ns
before, see the record). The frozen revision's setup is the same either way,
and its least hold is +0.096 ns by the corrected check. The f02 row is the fill
drawn to the deck's rules, as the fill stage of release 1.3 lays it.

Sign-off read the routed layouts at -0.633 ns (r05), -0.541 ns (r06),
-1.222 ns (r07a), -0.441 ns (r08), +0.250 ns (r11a), +0.194 ns (r12) and
+0.359 ns (r13f, r13h), +0.226 ns (r14a), +0.373 ns (r14b) and +0.165 ns
(r14c) of setup, see their records. The whole sign-off of r14c from a clean
checkout passed (record r14_signoff). Release 1.0 rebuilt r14c and e03 by one
call of ``make signoff`` from a clean clone and met the same figures exactly,
then passed the release bars (record release_1_0). The low-power
derivative's attempts a1 to a3 are in record l01, and its sign-off from a
clean checkout in release_1_1. Release 1.2 filled every level and signed
off the filled layouts level by level from clean checkouts, each SIGNOFF
OPEN on the global density rows only, with the release bars failing on
those rows (record release_1_2). Release 1.3 drew the fill to the kit's
rules (f02), moved two of the derivative's SRAM taps (l03), and signed off
every filled level level by level from clean checkouts, each SIGNOFF PASS
(record release_1_3). The mended RTL was laid out again on every level
(record r17_mended_layouts): sign-off's slack check read r20 at +0.217 ns and
e10 at +0.185 ns of setup unfilled, where the route stage's own extraction
reads them at -0.076 and -0.100 ns. The route stage's clock trim, the
derivative's tag channel hold and the ECO's driver sizing gave r21, e11 and
l08 (record r21_clock_trim), which sign-off read at +0.102, +0.092
and +0.157 ns of setup unfilled. The ECO run e02 (b10) was read at
+0.361 ns. From r11a on the route
stage's figures come from the extraction scaled to each corner as sign-off
reads it (1.12 and 0.88 times the typical capacitance). Those of r08 come from the unscaled extraction with
the LEF's via resistance, and the earlier ones from the router's extraction
with vias of almost no resistance.

Columns
-------

- Run: the record's file name.
- Stage: the last stage that finished (synth, floorplan, place, cts, groute for
  the global route, route, fill).
- WNS and TNS: setup, in ns, over all path groups.
- Hold: worst hold slack in ns.
- Overflow: global placement overflow, or from routing on whether the global
  route overflowed.
- DRC: router violations, from routing on.
- Area: standard-cell area in um2.
