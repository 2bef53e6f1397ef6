Runs
====

Every layout run that decided something gets a row here and a short record
beside this file, with a small picture of its layout. The figures come from
``make place``: timing at the slow corner in the functional mode, with ideal
clocks and estimated wires, and the area of the placed cells without the
SRAMs. Hold before the clock tree is shown for completeness only.

===================== ===== ======== ======== ========= ======== === ==============
Run                   Stage WNS (ns) TNS (ns) Hold (ns) Overflow DRC Area (um2)
===================== ===== ======== ======== ========= ======== === ==============
``r01_first_place``   place -0.294   -17.2    -0.542    0.0996   --  1,511,085
===================== ===== ======== ======== ========= ======== === ==============

Columns
-------

- Run: the record's file name.
- Stage: the last stage that finished (synth, floorplan, place, cts, route).
- WNS and TNS: setup, in ns, over all path groups.
- Hold: worst hold slack in ns.
- Overflow: global placement overflow, or global route overflow from routing on.
- DRC: router violations, from routing on.
- Area: standard-cell area in um2.
