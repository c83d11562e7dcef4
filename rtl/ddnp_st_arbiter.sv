module ddnp_st_arbiter (
  input  logic         fold_st_hold,
  input  logic         fold_st_enable,
  input  logic         fold_st_write,
  input  logic [7:0]   fold_st_address,
  input  logic [127:0] fold_st0_write_data,
  input  logic [127:0] fold_st1_write_data,

  input  logic         refresh_st_request,
  input  logic [7:0]   refresh_st_address,
  output logic         refresh_st_grant,

  input  logic         apb_st_request,
  input  logic         apb_st_write,
  input  logic         apb_st_select,
  input  logic [7:0]   apb_st_address,
  input  logic [127:0] apb_st_write_data,
  output logic         apb_st_grant,

  output logic         st0_enable,
  output logic         st0_write,
  output logic [7:0]   st0_address,
  output logic [127:0] st0_write_data,
  output logic         st1_enable,
  output logic         st1_write,
  output logic [7:0]   st1_address,
  output logic [127:0] st1_write_data
);

  logic apb_st0;
  logic apb_st1;

  // the fold owns both words from its first read to its last write
  assign refresh_st_grant = refresh_st_request & ~fold_st_hold;
  assign apb_st_grant = apb_st_request & ~fold_st_hold & ~refresh_st_request;

  assign apb_st0 = apb_st_grant & ~apb_st_select;
  assign apb_st1 = apb_st_grant & apb_st_select;

  assign st0_enable = fold_st_enable | refresh_st_grant | apb_st0;
  assign st0_write = fold_st_hold ? fold_st_write : apb_st0 & apb_st_write;
  assign st0_address = fold_st_hold ? fold_st_address : refresh_st_request ? refresh_st_address : apb_st_address;
  assign st0_write_data = fold_st_hold ? fold_st0_write_data : apb_st_write_data;

  assign st1_enable = fold_st_enable | refresh_st_grant | apb_st1;
  assign st1_write = fold_st_hold ? fold_st_write : apb_st1 & apb_st_write;
  assign st1_address = st0_address;
  assign st1_write_data = fold_st_hold ? fold_st1_write_data : apb_st_write_data;

  // fold accesses only while it holds the store
  always_comb
    if (fold_st_enable)
      assert (fold_st_hold);

endmodule
