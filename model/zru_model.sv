// Potosi-ZRU reference model
package zru_model_pkg;

  import zru_pkg::*;

  localparam int BLOCKS = 16;
  localparam int SAMPLES = 64;
  localparam int SLOTS = 4;
  localparam int BEAT_BITS = 256;
  localparam int RECORD_BITS = 1024;

  typedef struct packed {
    logic [31:0] z0;
    logic [31:0] dzdx;
    logic [31:0] dzdy;
  } plane_t;

  typedef struct packed {
    logic [2:0] func;
    logic [15:0] clear;
  } settings_t;

  typedef struct packed {
    logic [6:0] id;
    logic [3:0] block;
    logic [63:0] mask;
    logic eot;
  } record_t;

  // sample position in the screen tile
  function automatic int sample_x(int block, int sample);
    return 8 * (block % 4) + sample % 8;
  endfunction

  function automatic int sample_y(int block, int sample);
    return 8 * (block / 4) + sample / 8;
  endfunction

  function automatic longint plane_sum(plane_t plane, int x, int y);
    return longint'({32'b0, plane.z0}) + longint'($signed(plane.dzdx)) * x + longint'($signed(plane.dzdy)) * y;
  endfunction

  function automatic logic [15:0] plane_depth(plane_t plane, int x, int y);
    longint acc;
    acc = (plane_sum(plane, x, y) + 64'sh8000) >>> 16;
    if (acc < 0)
      return 16'h0000;
    if (acc > 65535)
      return 16'hffff;
    return acc[15:0];
  endfunction

  function automatic bit depth_passes(logic [2:0] func, logic [15:0] new_depth, logic [15:0] stored);
    case (func)
      FUNC_NEVER: return 1'b0;
      FUNC_LESS: return new_depth < stored;
      FUNC_EQUAL: return new_depth == stored;
      FUNC_LEQUAL: return new_depth <= stored;
      FUNC_GREATER: return new_depth > stored;
      FUNC_NOTEQUAL: return new_depth != stored;
      FUNC_GEQUAL: return new_depth >= stored;
      default: return 1'b1;
    endcase
  endfunction

  function automatic plane_t flat_plane(logic [15:0] depth);
    plane_t plane;
    plane.z0 = {depth, 16'h0000};
    plane.dzdx = '0;
    plane.dzdy = '0;
    return plane;
  endfunction

  function automatic string settings_text(settings_t settings);
    return $sformatf("func %0d clear %04h", settings.func, settings.clear);
  endfunction

  `include "zru_block_model.svh"
  `include "zru_block_record.svh"
  `include "zru_ring_model.svh"
  `include "zru_reuse_model.svh"
  `include "zru_unit_model.svh"

endpackage
