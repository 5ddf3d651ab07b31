synth-1: cell counts for each number of path-test units
=======================================================

``make cell-counts`` synthesizes ``kx_core`` three times with the project's synthesis settings
(hierarchical, ABC area script), once for each value of ``PATH_UNITS``, and counts the cells without the
12 SRAMs. Two counts were made: the first synthesis of the complete RTL (``place-1``, flow records) and
the RTL of commit 0995cb3, after the bench's fixes.

==========  ==============  ======  =======  =================  =====  ==============
PATH_UNITS  RTL             cells   buffers  cells w/o buffers  flops  cell area um2
==========  ==============  ======  =======  =================  =====  ==============
1           first           17,087  990      16,097             2,774  271,723
2           first           18,138  1,042    17,096             2,891  284,948
3           first           17,929  1,012    16,917             2,836  281,922
1           0995cb3         17,382  994      16,388             2,778  274,096
2           0995cb3         18,277  1,067    17,210             2,896  286,065
3           0995cb3         18,060  1,029    17,031             2,840  284,147
==========  ==============  ======  =======  =================  =====  ==============

Two units give the most cells. They keep the previous word, since a slot period with two tests can span
two slots, and that register outweighs the third unit. Each path-test unit is about 245 cells, far below
the plan's estimate of 2,500, and the route search without them about 1,400 against 3,000, so every value
leaves the partition about 12,000 cells short of the 30,000 of the estimate. No logic was added to close
the gap.

``PATH_UNITS`` is set to 2, the value nearest 30,000 cells. A connect then takes 1512/2 slot periods, 1.41
rows measured in the bench's workload run, within the requirement of 3/n = 1.5 rows.

Placement adds scan replacement, tie cells and repair buffers: the placed partition of ``place-6``
(``PATH_UNITS`` 3) had 20,604 cells.
