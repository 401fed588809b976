part_correlate_03: layer RC judged on the whole engine
======================================================

Requirement 7 speaks of the block, so the layer RC check now judges the
whole engine instead of the partition alone. The fit and the judgement take
the top's own nets from the top's database and extraction, and the
partition's nets from its own. The run is on the signed-off layouts of
part_signoff_03 and top_signoff_03. No stage was rebuilt, the committed
``tech/layer_rc.tcl`` was not rewritten, and the fitted values have not been
through a rebuild.

How the nets are counted
------------------------

The four partitions are copies of one layout, so a partition net exists four
times in silicon. We count every physical copy: the number of copies is read
from the top's database (the instances whose master is ``scx_part``), and a
partition net enters the selection of the 2,000 longest routed nets once for
each copy, and the fit with the same weight. Two extra lines give the figure
with each partition net counted once and the figure for each level alone.
M7 is routed only at the top and is fitted from the top's extraction.

On these layouts the engine's 2,000 longest nets run from 370.4 um down to
60.0 um. They are 1,388 top nets and 612 partition entries (153 partition
nets, four times each), 1,541 distinct nets in all.

Result
------

``tech/fit_layer_rc.tcl`` at four threads with
``LAYER_RC_LEVELS="scx_top:top_common scx_part:common"``, output in the own
build folder of this run. The script's own lines::

    layer_rc kit values, global route median 20.9% p95 115.3%
    layer_rc FAIL fitted values, global route median 24.8% (at most 10%) p95 57.9% (at most 20%)
    layer_rc once counted, global route median 26.0% p95 58.4%
    layer_rc scx_top alone, global route median 27.1% p95 58.6%
    layer_rc scx_part alone, global route median 22.3% p95 52.3%

The fit on the whole engine moved M2 resistance to 0.565 of the kit's value
and M7 capacitance to 1.244 of it. The placement estimate's fitted signal
wire stays at 43.3% median and 88.1% p95.

.. list-table::
   :header-rows: 1

   * - Scope
     - Median
     - p95
   * - Partition alone, fitted on the partition (part_correlate_02)
     - 18.0%
     - 49.8%
   * - Whole engine, kit values
     - 20.9%
     - 115.3%
   * - Whole engine, fitted on the whole engine
     - 24.8%
     - 57.9%
   * - Partition alone, fitted on the whole engine
     - 22.3%
     - 52.3%

Widening the scope does not close the gap. The top's nets are longer and
miss by more, and one set of layer values for both levels fits the
partition a little worse than its own fit did. The cause is followed in
part_correlate_04.

Stage margins at the top
------------------------

``tech/correlate_margins.tcl`` now takes the level's set-up
(``COMMON=top_common`` with ``DESIGN=scx_top``). Its first run at the top,
with the kit's values as the flow has them::

    margins FAIL scx_top cts p95 67.1 ps (at most 40 ps), mean offset +10.5 ps, margin 10.5 ps
    margins FAIL scx_top grt p95 94.7 ps (at most 25 ps), mean offset -3.5 ps, margin 0.0 ps

Requirement 8 is therefore unmet at the top on these layouts. The top's
set-up reads both corners, so its slack is the worse of the slow and fast
corners, while the partition's sessions read the slow corner alone. The
cause of the top's spread was not followed in this run.

Not run
-------

The margin check on the partition and the tripled-RC fault runs were not
repeated with this version of the scripts. They were run with the next
version, in part_correlate_04.
