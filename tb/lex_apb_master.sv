// APB3 requester of the testbench
module lex_apb_master
  import lex_tb_pkg::*;
(
  input  logic pclk,
  input  logic presetn,
  output logic [15:0] paddr,
  output logic psel,
  output logic penable,
  output logic pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic pready,
  input  logic pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic write;
    logic [15:0] addr;
    logic [31:0] wdata;
  } request_t;

  // A requester on the same reset abandons its transfer when presetn falls
  bit abort_on_reset = 0;
  int wait_limit = 400;

  // One process drives every transfer; callers queue a request and wait for its result
  request_t requests [$];
  longint issued = 0;
  longint finished = 0;
  logic [31:0] result_data;
  int result_status;
  int result_waits;

  // status: 0 done, 1 pslverr, 2 abandoned on reset, 3 no pready within wait_limit
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int status, output int waits);
    longint ticket = issued;
    issued++;
    requests.push_back({write, addr, wdata});
    wait (finished > ticket);
    rdata = result_data;
    status = result_status;
    waits = result_waits;
  endtask

  initial begin
    request_t request;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    forever begin
      wait (requests.size() > 0);
      request = requests.pop_front();
      result_status = 0;
      result_waits = 0;
      result_data = '0;

      // Setup phase
      @(posedge pclk);
      paddr <= request.addr;
      pwrite <= request.write;
      pwdata <= request.write ? request.wdata : 32'h0;
      psel <= 1'b1;
      penable <= 1'b0;

      // Access phase, until pready
      @(posedge pclk);
      penable <= 1'b1;
      forever begin
        @(posedge pclk);
        if (abort_on_reset && !presetn) begin
          result_status = 2;
          break;
        end
        if (pready === 1'b1) begin
          result_data = prdata;
          result_status = pslverr === 1'b1 ? 1 : 0;
          break;
        end
        result_waits++;
        if (result_waits >= wait_limit) begin
          result_status = 3;
          break;
        end
      end
      psel <= 1'b0;
      penable <= 1'b0;
      pwrite <= 1'b0;
      finished++;
    end
  end

endmodule
