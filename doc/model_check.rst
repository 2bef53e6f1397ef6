Protocol model checks
=====================

The coherence rules and the slot pipeline were model-checked in Murphi before
the RTL was frozen. ``make model`` runs them with rumur (C compiled with
``-O2 -mcx16``, four threads, a five-minute limit each). They run outside CI.

Models
------

``model/murphi/messages.m`` is the message level: two cores, two lines, two
L2 ways, one L1 way per core, port queues and channels of depth two. Every
message that a state does not expect is an error. It checks that no L1 keeps
a line after another core's write has been acknowledged unless it refilled
afterwards, that a fill never returns data older than the last completed
write, that a line is valid in one way at most, and that every request
completes.

``model/murphi/pipeline.m`` is the slot pipeline cycle by cycle, with the tag
and duplicate-tag tables, miss buffers (fetching, waiting, filled, failed),
the write queue with held swap entries, the two-entry line-clear queue and
only the stalls and bypasses of the interface specification. Constants select
the revision (``ESR_EN``) and whether data and memory errors are injected.

Results
-------

The figures are from the last runs in ``build/model`` on this machine.

============================ ============ ============ ==========
Run                          States       Rules fired  Time (s)
============================ ============ ============ ==========
messages                     2,898,830    10,591,322   68
pipeline_original            4,398,740    9,847,124    201
pipeline_original_errors     15,441,736   34,924,012   101
pipeline_eco                 3,624,680    8,134,656    184
pipeline_eco_errors          13,295,256   30,347,148   95
============================ ============ ============ ==========

Every run ends with "No error found". Each property was also seen to fail on
a broken copy of the model (for example without the way exclusion, or with an
invalidate allowed while its line is fetched); those copies are not kept.

What the models leave out
-------------------------

Only two cores and two lines are modelled, the write queue and channels hold
two entries, and the ECC codes are reduced to "clean, single, double" per
word. Timeouts of missing acknowledges, the AHB registers, the pass-through
and resets are not modelled. The six later review cases (L1 to L6 in the
review table) are rules in the pipeline model and directed bench runs.
