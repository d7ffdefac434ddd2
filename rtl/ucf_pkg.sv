// ============================================================================
// ucf_pkg.sv : micro-op classes and field positions
// ============================================================================

package ucf_pkg;

  // Operation classes
  localparam logic [5:0] OPC_ALU    = 6'h01;
  localparam logic [5:0] OPC_ADDI   = 6'h02;
  localparam logic [5:0] OPC_SHIFT  = 6'h03;
  localparam logic [5:0] OPC_CMP    = 6'h04;
  localparam logic [5:0] OPC_TST    = 6'h05;
  localparam logic [5:0] OPC_BCC    = 6'h06;
  localparam logic [5:0] OPC_B      = 6'h07;
  localparam logic [5:0] OPC_ADRP   = 6'h08;
  localparam logic [5:0] OPC_MOVZ   = 6'h09;
  localparam logic [5:0] OPC_MOVK   = 6'h0A;
  localparam logic [5:0] OPC_BR     = 6'h0D;
  localparam logic [5:0] OPC_CMPBR  = 6'h20;
  localparam logic [5:0] OPC_TSTBR  = 6'h21;
  localparam logic [5:0] OPC_ADRADD = 6'h22;
  localparam logic [5:0] OPC_SHFALU = 6'h23;
  localparam logic [5:0] OPC_CONST2 = 6'h24;
  localparam logic [5:0] OPC_CONST3 = 6'h25;

  // Micro-op fields
  localparam int OPC_HI = 63;
  localparam int OPC_LO = 58;
  localparam int TKN    = 57;
  localparam int RD_HI  = 56;
  localparam int RD_LO  = 52;
  localparam int RN_HI  = 51;
  localparam int RN_LO  = 47;
  localparam int RM_HI  = 46;
  localparam int RM_LO  = 42;
  localparam int IMM_LO = 12;
  localparam int LEN_HI = 11;
  localparam int LEN_LO = 6;
  localparam int OFF_HI = 5;
  localparam int OFF_LO = 0;

  // Branch unit class
  function automatic logic is_branch(input logic [5:0] opc);
    return (opc == OPC_BCC) || (opc == OPC_B) || (opc == OPC_BR) || (opc == OPC_CMPBR) || (opc == OPC_TSTBR);
  endfunction

endpackage
