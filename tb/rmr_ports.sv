// rmr_top's ports as the testbench drives and samples them
interface rmr_ports;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic qm_valid;
  logic [63:0] qm_desc;
  logic [239:0] qm_hdr;
  logic qm_ready;

  logic [3:0] rel_valid;
  logic [111:0] rel_handle;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  logic [3:0] rep_valid;
  logic [3:0][303:0] rep_data;
  logic [3:0] rep_credit;
endinterface
