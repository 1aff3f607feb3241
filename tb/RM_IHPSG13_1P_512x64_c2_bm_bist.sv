// Single-port 512x64 SRAM model with a stuck cell

// The kit's behaviour, plus one stuck cell that a plusarg names for a
// wrapper instance: +stuck_bs_a3=ADDRESS:BIT:VALUE. The cell sticks from
// the second rising edge of A_BIST_EN on, so the first BIST run is clean and
// the second must report this macro. The port also checks that MEN stays
// low around each edge of A_BIST_EN.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    logic [63:0] memory [512];
    logic [63:0] read_data;
    logic        clock;
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  address;
    logic [63:0] din;
    logic [63:0] mask;
    int          bist_edges;
    int          stuck_address;
    int          stuck_bit;
    int          stuck_value;
    bit          stuck_named;
    string       path;
    string       wrapper;
    string       spec;
    int          last;
    int          first;
    int          clock_edges;
    logic        enable_last;
    real         edge_at;
    real         switch_at;
    real         pending_at;
    bit [3:0]    busy;
    bit          pending;
    bit          rose;

    // Find this macro's fault, if the run names one. The scope name comes
    // from the module itself, so the initial block declares nothing.
    initial begin
        bist_edges = 0;
        stuck_named = 0;
        clock_edges = 0;
        enable_last = 1'b0;
        edge_at = 0.0;
        switch_at = 0.0;
        pending_at = 0.0;
        busy = '0;
        pending = 0;
        rose = 0;
        path = $sformatf("%m");
        last = path.len() - 1;
        while (last > 0 && path[last] != ".")
            last--;
        first = last - 1;
        while (first > 0 && path[first] != "." && path[first] != "\\")
            first--;
        wrapper = path.substr(first + 1, last - 1);
        if ($value$plusargs({"stuck_", wrapper, "=%s"}, spec))
            stuck_named = $sscanf(spec, "%d:%d:%d", stuck_address, stuck_bit, stuck_value) == 3;
    end

    always @(posedge A_BIST_EN)
        bist_edges++;

    assign clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
    assign men     = A_BIST_EN ? A_BIST_MEN : A_MEN;
    assign wen     = A_BIST_EN ? A_BIST_WEN : A_WEN;
    assign ren     = A_BIST_EN ? A_BIST_REN : A_REN;
    assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign din     = A_BIST_EN ? A_BIST_DIN : A_DIN;
    assign mask    = A_BIST_EN ? A_BIST_BM : A_BM;

    function automatic logic [63:0] stored(input logic [8:0] at, input logic [63:0] value);
        logic [63:0] result;

        result = value;
        if (stuck_named && bist_edges >= 2 && int'(at) == stuck_address)
            result[stuck_bit] = stuck_value[0];
        return result;
    endfunction

    // Write, read, or write through. A write-through read returns the
    // written data, not the cell, as the bit lines carry it.
    always @(posedge clock) begin
        if (men && wen) begin
            memory[address] <= stored(address, (memory[address] & ~mask) | (din & mask));
            if (ren)
                read_data <= (memory[address] & ~mask) | (din & mask);
        end else if (men && ren) begin
            read_data <= stored(address, memory[address]);
        end
    end

    assign A_DOUT = read_data;

    // Note the time of each A_BIST_EN change. Verilator runs a block with a
    // plain list only when a value that it reads changes, hence both edges.
    always @(posedge A_BIST_EN or negedge A_BIST_EN)
        switch_at = $realtime;

    // Check MEN around each A_BIST_EN change. A_MEN and A_BIST_MEN, taken
    // as a flip-flop takes them, must be low at the A_CLK edge of the change,
    // at the edge before it and at the two after it. Only a change in the
    // time step of an edge is judged, because rst_n drops both between edges,
    // and only from the second edge on. An unknown A_BIST_EN makes no change,
    // and an unknown MEN is not low.
    always @(posedge A_CLK) begin
        busy = {busy[2:0], A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0};
        if (pending && busy != 4'b0000)
            $error("A_MEN or A_BIST_MEN high at the A_CLK edges around the A_BIST_EN %s at %0.3f ns (edges %b, oldest first)",
                   rose ? "rise" : "fall", pending_at, busy);
        pending = clock_edges >= 2 && (A_BIST_EN ^ enable_last) === 1'b1 && switch_at == edge_at;
        rose = A_BIST_EN;
        pending_at = edge_at;
        enable_last = A_BIST_EN;
        edge_at = $realtime;
        clock_edges++;
    end

endmodule
