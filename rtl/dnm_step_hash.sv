// =============================================================================
// dnm_step_hash.sv : step hash to bank and channel keys
// =============================================================================

module dnm_step_hash
  import dnm_pkg::*;
#(
  parameter int BUCKET_ENTRIES = 8,
  localparam int BUCKET_BITS = (BUCKET_ENTRIES == 8) ? 8 : 9
) (
  input  logic [NODE_BITS-1:0]  parent,
  input  logic [LABEL_BITS-1:0] label,
  input  logic [SEED_BITS-1:0]  seed,
  output logic [1:0]            bank,
  output logic [KEY_BITS-1:0]   key0,
  output logic [KEY_BITS-1:0]   key1
);

  localparam int HASH_TAG_BITS = HASH_BITS - 2 - BUCKET_BITS;

  logic [HASH_BITS-1:0]     hash;
  logic [TAG_BITS-1:0]      stored_tag;
  logic [BUCKET_BITS-1:0]   bucket0;
  logic [BUCKET_BITS-1:0]   bucket1;
  logic [8:0]               folded;

  assign hash = step_hash(parent, label, seed);

  // Fields of the hash
  assign bank       = hash[1:0];
  assign bucket0    = hash[2 +: BUCKET_BITS];
  assign stored_tag = TAG_BITS'(hash[HASH_BITS-1 -: HASH_TAG_BITS]);

  // Second candidate bucket
  assign folded  = tag_fold(stored_tag, BUCKET_BITS);
  assign bucket1 = bucket0 ^ folded[BUCKET_BITS-1:0];

  assign key0 = {stored_tag[KEY_BITS-BUCKET_BITS-1:0], bucket0};
  assign key1 = {stored_tag[KEY_BITS-BUCKET_BITS-1:0], bucket1};

endmodule
