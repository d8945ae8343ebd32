// Token tag carried with each token through the partition pipelines.
package part_types;

  typedef struct packed {
    logic       entry;       // split slot, also the accumulator in use
    logic       first;       // first valid token of the split
    logic       last;        // last valid token of the split
    logic       block_last;  // last valid token of the block
    logic       set;         // K/V buffer set
    logic [3:0] token;       // token within the block
  } token_tag_t;

endpackage
