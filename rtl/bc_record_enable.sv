// Record load enables
module bc_record_enable (
  input  logic record_valid,
  input  logic take,
  input  logic skid_valid,
  input  logic accept,
  output logic record_enable,
  output logic skid_enable
);

  logic record_load;

  assign record_load = !record_valid || take;
  assign record_enable = record_load && (skid_valid || accept);
  assign skid_enable = !record_load && accept;

endmodule
