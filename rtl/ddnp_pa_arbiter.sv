module ddnp_pa_arbiter (
  input  logic        shadow_pa_request,
  input  logic [7:0]  shadow_pa_address,
  output logic        shadow_pa_grant,

  input  logic        refresh_pa_request,
  input  logic [7:0]  refresh_pa_address,
  input  logic [63:0] refresh_pa0_write_data,
  input  logic [63:0] refresh_pa1_write_data,
  output logic        refresh_pa_grant,

  input  logic        apb_pa_request,
  input  logic        apb_pa_write,
  input  logic        apb_pa_select,
  input  logic [7:0]  apb_pa_address,
  input  logic [63:0] apb_pa_write_data,
  output logic        apb_pa_grant,

  output logic        pa0_enable,
  output logic        pa0_write,
  output logic [7:0]  pa0_address,
  output logic [63:0] pa0_write_data,
  output logic        pa1_enable,
  output logic        pa1_write,
  output logic [7:0]  pa1_address,
  output logic [63:0] pa1_write_data
);

  logic apb_pa0;
  logic apb_pa1;

  assign shadow_pa_grant = shadow_pa_request;
  assign refresh_pa_grant = refresh_pa_request & ~shadow_pa_request;
  assign apb_pa_grant = apb_pa_request & ~shadow_pa_request & ~refresh_pa_request;

  assign apb_pa0 = apb_pa_grant & ~apb_pa_select;
  assign apb_pa1 = apb_pa_grant & apb_pa_select;

  // the shadow load reads and the refresh engine writes both words of a pattern
  assign pa0_enable = shadow_pa_grant | refresh_pa_grant | apb_pa0;
  assign pa0_write = refresh_pa_grant | apb_pa0 & apb_pa_write;
  assign pa0_address = shadow_pa_request ? shadow_pa_address : refresh_pa_request ? refresh_pa_address : apb_pa_address;
  assign pa0_write_data = refresh_pa_request ? refresh_pa0_write_data : apb_pa_write_data;

  assign pa1_enable = shadow_pa_grant | refresh_pa_grant | apb_pa1;
  assign pa1_write = refresh_pa_grant | apb_pa1 & apb_pa_write;
  assign pa1_address = pa0_address;
  assign pa1_write_data = refresh_pa_request ? refresh_pa1_write_data : apb_pa_write_data;

endmodule
