// Compare of the four candidate slots and merge with the move-log result

module ipt_slot_compare
  import ipt_pkg::*;
(
  input  logic [KEY_W-1:0]                   key,
  input  logic [1:0]                         tables,
  input  logic [3:0][SLOT_DATA_W-1:0]        slot_data,
  input  logic [3:0]                         slot_uncorrectable,
  input  logic                               log_hit,
  input  logic [PAYLOAD_W-1:0]               log_payload,
  output logic [3:0]                         match,
  output logic [3:0]                         free,
  output logic [3:0]                         uncorrectable,
  output logic [1:0]                         status,
  output logic [PAYLOAD_W-1:0]               payload
);

  logic [3:0]                  slot_read;
  logic [3:0][PAYLOAD_W-1:0]   slot_payload;
  logic                        hit;
  logic [3:0]                  first;
  logic                        log_first;

  assign slot_read = {tables[1], tables[1], tables[0], tables[0]};

  for (genvar p = 0; p < 4; p++) begin : g_slot
    logic slot_valid;
    logic key_equal;
    assign slot_valid = slot_data[p][SLOT_VALID];
    assign key_equal = slot_data[p][SLOT_KEY_LSB +: KEY_W] == key;
    assign slot_payload[p] = slot_data[p][SLOT_PAYLOAD_LSB +: PAYLOAD_W];
    assign uncorrectable[p] = slot_read[p] & slot_uncorrectable[p];
    assign match[p] = slot_read[p] & ~slot_uncorrectable[p] & slot_valid & key_equal;
    assign free[p] = slot_read[p] & ~slot_uncorrectable[p] & ~slot_valid;
  end

  // A further error on an uncorrectable slot can leave a key in two places,
  // so the first match is taken in the engine's order, slots before the log.
  assign first[0] = match[0];
  assign first[1] = match[1] & ~match[0];
  assign first[2] = match[2] & ~|match[1:0];
  assign first[3] = match[3] & ~|match[2:0];
  assign log_first = log_hit & ~|match;

  always_comb begin
    payload = log_first ? log_payload : '0;
    for (int p = 0; p < 4; p++) begin
      payload = payload | (first[p] ? slot_payload[p] : '0);
    end
  end

  assign hit = (|match) | log_hit;

  always_comb begin
    if (hit) begin
      status = LK_HIT;
    end else if (|uncorrectable) begin
      status = LK_UNCORRECTABLE;
    end else begin
      status = LK_MISS;
    end
  end

endmodule
