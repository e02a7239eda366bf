module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  fakeram7_fault #(.WIDTH(34)) u_fault (.*);

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  fakeram7_fault #(.WIDTH(32)) u_fault (.*);

endmodule

// the fault is chosen by plusargs and placed in the one macro whose instance path ends in +fault_macro; every other
// instance behaves as the locked macro model
//
// +fault_kind       effect, on cell (word, bit) and aggressor cell (aggressor_word, aggressor_bit)
//   stuck           the cell stores value whatever is written
//   transition      a write that would move the cell in direction transition (up is 0 to 1) leaves it as it was
//   inversion       a write that moves the aggressor in direction transition inverts the cell
//   idempotent      a write that moves the aggressor in direction transition sets the cell to value
//   state           while the aggressor holds state, the cell holds value
//   address-none    address word reaches no word: a write stores nothing, a read returns all ones
//   address-two     address word reaches words word and other_word: a write stores into both, a read returns the
//                   AND of both
//   address-shared  address other_word reaches word word in place of its own, which no address reaches
//   data-in         pin wd_in[bit] is held at value
//   data-out        pin rd_out[bit] is held at value
//   address-pin     pin addr_in[bit] is held at value
//   write-enable    pin we_in is held at value
//   chip-enable     pin ce_in is held at value
//
// a coupling write stores the written word first and then acts on the cell, so within one word the fault wins over
// the value written to the cell; state coupling is applied after every write and at power-up. As in the locked
// model, a cycle with ce and we high stores the new word and returns the old one, as the cell faults left it and as
// the address faults read it.
module fakeram7_fault #(
  parameter int WIDTH = 34
) (
  output logic [WIDTH-1:0] rd_out,
  input  logic [7:0]       addr_in,
  input  logic             we_in,
  input  logic [WIDTH-1:0] wd_in,
  input  logic             clk,
  input  logic             ce_in
);

  typedef enum {
    NONE, STUCK, TRANSITION, INVERSION, IDEMPOTENT, STATE, ADDRESS_NONE, ADDRESS_TWO, ADDRESS_SHARED,
    DATA_IN, DATA_OUT, ADDRESS_PIN, WRITE_ENABLE, CHIP_ENABLE
  } kind_t;

  logic [WIDTH-1:0] memory [256];
  logic [WIDTH-1:0] read_data;

  kind_t kind;
  int word;
  int bit_index;
  int aggressor_word;
  int aggressor_bit;
  int other_word;
  logic value;
  logic state;
  logic rising;

  function automatic string plain(input string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") result = {result, text.substr(i, i)};
    end
    return result;
  endfunction

  function automatic kind_t kind_of(input string name);
    case (name)
      "stuck": return STUCK;
      "transition": return TRANSITION;
      "inversion": return INVERSION;
      "idempotent": return IDEMPOTENT;
      "state": return STATE;
      "address-none": return ADDRESS_NONE;
      "address-two": return ADDRESS_TWO;
      "address-shared": return ADDRESS_SHARED;
      "data-in": return DATA_IN;
      "data-out": return DATA_OUT;
      "address-pin": return ADDRESS_PIN;
      "write-enable": return WRITE_ENABLE;
      "chip-enable": return CHIP_ENABLE;
      default: $fatal(1, "%m: unknown fault kind '%s'", name);
    endcase
    return NONE;
  endfunction

  // fault selection
  initial begin
    string target;
    string path;
    string name;
    string direction;
    int number;

    kind = NONE;
    word = 0;
    bit_index = 0;
    aggressor_word = 0;
    aggressor_bit = 0;
    other_word = 0;
    value = 1'b0;
    state = 1'b0;
    rising = 1'b1;

    // the instance path of the macro, without this model's own level
    path = plain($sformatf("%m"));
    path = path.substr(0, path.len() - 9);
    if ($value$plusargs("fault_macro=%s", target)) begin
      target = plain(target);
      if (target.len() <= path.len() && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
        if (!$value$plusargs("fault_kind=%s", name)) $fatal(1, "%m: +fault_macro without +fault_kind");
        kind = kind_of(name);
        void'($value$plusargs("fault_word=%d", word));
        void'($value$plusargs("fault_bit=%d", bit_index));
        void'($value$plusargs("fault_aggressor_word=%d", aggressor_word));
        void'($value$plusargs("fault_aggressor_bit=%d", aggressor_bit));
        void'($value$plusargs("fault_other_word=%d", other_word));
        if ($value$plusargs("fault_value=%d", number)) value = number != 0;
        if ($value$plusargs("fault_state=%d", number)) state = number != 0;
        if ($value$plusargs("fault_transition=%s", direction)) begin
          if (direction != "up" && direction != "down") $fatal(1, "%m: transition '%s' is neither up nor down", direction);
          rising = direction == "up";
        end
        if (word < 0 || word > 255 || aggressor_word < 0 || aggressor_word > 255 || other_word < 0 || other_word > 255)
          $fatal(1, "%m: a fault word lies outside 0 to 255");
        if (bit_index < 0 || bit_index >= WIDTH || aggressor_bit < 0 || aggressor_bit >= WIDTH)
          $fatal(1, "%m: a fault bit lies outside the %0d-bit word", WIDTH);
        if (kind == ADDRESS_PIN && bit_index > 7) $fatal(1, "%m: address bit %0d lies outside addr_in", bit_index);
        if ((kind == INVERSION || kind == IDEMPOTENT || kind == STATE) && word == aggressor_word && bit_index == aggressor_bit)
          $fatal(1, "%m: aggressor and victim are one cell");

        // power-up zeros, so that a fault that blocks every access reads as a value and not as unknowns
        for (int i = 0; i < 256; i++) memory[i] = '0;
        read_data = '0;
        couple_state();
        $display("FAULT %s: %s word %0d bit %0d value %0d state %0d transition %s aggressor word %0d bit %0d other word %0d",
                 path, name, word, bit_index, value, state, rising ? "up" : "down", aggressor_word, aggressor_bit, other_word);
      end
    end
  end

  // pins
  logic             ce;
  logic             we;
  logic [7:0]       addr;
  logic [WIDTH-1:0] wd;

  always_comb begin
    ce = kind == CHIP_ENABLE ? value : ce_in;
    we = kind == WRITE_ENABLE ? value : we_in;
    addr = addr_in;
    if (kind == ADDRESS_PIN) addr[bit_index] = value;
    wd = wd_in;
    if (kind == DATA_IN) wd[bit_index] = value;
    rd_out = read_data;
    if (kind == DATA_OUT) rd_out[bit_index] = value;
  end

  // address decoder
  function automatic logic [WIDTH-1:0] read_word(input logic [7:0] address);
    if (kind == ADDRESS_NONE && address == word) return '1;
    if (kind == ADDRESS_TWO && address == word) return memory[word] & memory[other_word];
    if (kind == ADDRESS_SHARED && address == other_word) return memory[word];
    return memory[address];
  endfunction

  task automatic write_word(input logic [7:0] address, input logic [WIDTH-1:0] data);
    if (kind == ADDRESS_NONE && address == word) begin
      return;
    end else if (kind == ADDRESS_TWO && address == word) begin
      store(word, data);
      store(other_word, data);
    end else if (kind == ADDRESS_SHARED && address == other_word) begin
      store(word, data);
    end else begin
      store(address, data);
    end
    couple_state();
  endtask

  // cell faults
  task automatic store(input logic [7:0] target, input logic [WIDTH-1:0] data);
    logic [WIDTH-1:0] previous;
    logic [WIDTH-1:0] next;
    bit triggered;

    previous = memory[target];
    next = data;
    triggered = 1'b0;
    if (target == word && kind == STUCK) next[bit_index] = value;
    if (target == word && kind == TRANSITION && previous[bit_index] === !rising && next[bit_index] === rising)
      next[bit_index] = previous[bit_index];
    if (target == aggressor_word && (kind == INVERSION || kind == IDEMPOTENT))
      triggered = previous[aggressor_bit] === !rising && next[aggressor_bit] === rising;
    memory[target] = next;

    if (triggered && kind == INVERSION) memory[word][bit_index] = !memory[word][bit_index];
    if (triggered && kind == IDEMPOTENT) memory[word][bit_index] = value;
  endtask

  task automatic couple_state();
    if (kind == STATE && memory[aggressor_word][aggressor_bit] === state) memory[word][bit_index] = value;
  endtask

  // a read during a write returns the old word
  always @(posedge clk) begin
    if (ce) begin
      read_data <= read_word(addr);
      if (we) write_word(addr, wd);
    end
  end

endmodule
