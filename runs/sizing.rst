Sizing: lane count and first synthesis
======================================

We count cells at the first synthesis and choose LANES among the counts whose
schedule meets 3,200/LANES window cycles.

Schedule
--------

``python3 model/schedule.py --table`` gives the best window of this
architecture for each lane count (16-byte weight word, at most four operand
registers, 128 words a set):

.. code-block:: text

   lanes  window cycles  target 3,200/lanes  meets
      12            297               266.7  no
      14            295               228.6  no
      15            295               213.3  no
      16            189               200.0  yes
      17            189               188.2  no
      24            189               133.3  no

Only 16 lanes meets its target, so the other counts were not synthesized.
Below 16 the array needs more conv1 and conv2 groups, and above 16 the weight
word can't feed more distinct weights a cycle.

First synthesis at 16 lanes
---------------------------

``make synth`` (``flow/synth.tcl``, Yosys 0.69, slow corner Liberty, ABC
against 7.27 ns) on the RTL of commit 2f71c61:

.. code-block:: text

   synth: 34452 cells, 5715 flip-flops, 7177 buffers, 7 SRAMs
   outline: 33434 cells of 609961 um2 after scan, macros 477496 um2, at 56% utilization and 1.20:1

============================================  =========
figure                                        value
============================================  =========
cells after synthesis, ABC buffers removed    27,275
flip-flops                                    5,715
clock gates                                   174
cells at the floorplan, with ties after scan  33,434
standard-cell area after scan                 609,961 um2
============================================  =========

The count of 27,275 is within 12% of the estimate of about 31,000 cells, and
16 lanes is the only count that meets the schedule, so we build 16. The
network holds 3,125 of the flip-flops, and the reorder valid bits, the hit
skids and the BIST registers most of the rest. Nothing was added or removed
to move the count.

Note that the specification's locked planned size is 62,000 cells, twice the
estimate of the requirements. The sign-off size check allows 1.5 times that,
so it can't catch a design that grew well past 31,000. We hold ourselves to
the requirements' figure and list the difference as open.
