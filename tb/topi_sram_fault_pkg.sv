// ----------------------------------------------------------------------------
// topi_sram_fault_pkg.sv
// Fault settings of the fault bench SRAM models
// ----------------------------------------------------------------------------

// The fault models in topi_sram_fault_1p.sv and topi_sram_fault_2p.sv stand
// in for the kit's models in topi_bist_fault_tb alone. Each finds its memory
// number, in the order of the BIST fail bits, from its instance name, and at
// every read takes the faults of its memory from this package. With no fault
// set, a model reads as the kit's.
package topi_sram_fault_pkg;

  import topi_pkg::MEMORIES;

  localparam int ACCUMULATOR = 10;

  // Stuck bits, forced at every read, and one flipped byte at one address
  logic [63:0] stuck_mask    [MEMORIES] = '{default: '0};
  logic [63:0] stuck_value   [MEMORIES] = '{default: '0};
  logic [63:0] flip_mask     [MEMORIES] = '{default: '0};
  int          flip_address  [MEMORIES] = '{default: -1};

  // Models that took each number, and reads that met a fault
  int          models        [MEMORIES] = '{default: 0};
  longint      faulty_reads  [MEMORIES] = '{default: 0};

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  // Part of the instance name of each memory, in the RTL and in a netlist
  function automatic string place(int memory);
    if (memory < 8) begin
      return $sformatf("u_block_state.gen_bank[%0d].", memory);
    end else if (memory < ACCUMULATOR) begin
      return $sformatf("u_tile_state.gen_bank[%0d].", memory - 8);
    end
    return "u_block_state.u_accum_sram.";
  endfunction

  function automatic int data_bits(int memory);
    return (memory == ACCUMULATOR) ? 32 : 64;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Called once by each model with its own instance name
  function automatic int enrol(string name);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (contains(name, place(memory))) begin
        models[memory]++;
        return memory;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Faults
  // --------------------------------------------------------------------------

  function automatic void clear_faults();
    for (int memory = 0; memory < MEMORIES; memory++) begin
      stuck_mask[memory]   = '0;
      stuck_value[memory]  = '0;
      flip_mask[memory]    = '0;
      flip_address[memory] = -1;
      faulty_reads[memory] = 0;
    end
  endfunction

  // One output bit reads as value at every address
  function automatic void stuck_bit(int memory, int index, bit value);
    stuck_mask[memory][index]  = 1'b1;
    stuck_value[memory][index] = value;
  endfunction

  // Every bit of one byte lane reads inverted at one address
  function automatic void flipped_byte(int memory, int address, int lane);
    flip_mask[memory][8*lane +: 8] = 8'hFF;
    flip_address[memory]           = address;
  endfunction

  function automatic bit faulty(int memory);
    return stuck_mask[memory] != '0 || flip_address[memory] >= 0;
  endfunction

endpackage
