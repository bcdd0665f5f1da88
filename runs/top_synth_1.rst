First synthesis of rob_top
==========================

Commit 2511a47, ``make top-synth`` as ``make ci`` runs it, with the four banks
as hard macros from the placed bank's abstract and slow-corner model.

The top's own logic synthesized to 69,499 cells (13,715 flip-flops and 16
clock gates) besides the four banks and five register files, against the
plan's estimate of 16,000 and the specification's locked size of 32,000 for
the level. The total area of cells and register files is 10,397 um2.

A generic synthesis of the same RTL with the hierarchy kept (Yosys ``synth``,
not mapped to the kit) shows where the cells are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Generic cells
   * - rob_egress
     - 21,487
   * - rob_order
     - 20,374
   * - rob_tracker
     - 4,897
   * - rob_ingress
     - 3,674
   * - rob_admit
     - 2,565
   * - rob_config
     - 779
   * - rob_deliver
     - 612
   * - rob_fl_queue, each of four
     - 409

The egress buffer of ten 576-bit entries with its read selection, the eight
SEC-DED decoders and the read crossbar make up rob_egress. rob_order keeps
seven flags for each of 256 tags in flip-flops, with a decoder per event,
the rotating pick and the pool search. Neither estimate allowed for buffers of
this width in flip-flops. The level misses its size limit, and the cells need
about 16,400 um2 at 55%, which is nearly all of the L left beside the banks.

Not run: the top floorplan, placement and timing.
