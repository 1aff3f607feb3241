// Two-port 256x32 SRAM model with a stuck cell

// The kit's behaviour, plus one stuck cell that a plusarg names for the
// wrapper instance: +stuck_ofifo=ADDRESS:BIT:VALUE. The cell sticks from the
// second rising edge of A_BIST_EN on, so the first BIST run is clean and the
// second must report both ports. Each port also checks that MEN stays low
// around each edge of its BIST_EN.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    logic [31:0] memory [256];
    logic [31:0] read_a;
    logic [31:0] read_b;
    logic        clock_a;
    logic        men_a;
    logic        wen_a;
    logic        ren_a;
    logic [7:0]  address_a;
    logic [31:0] din_a;
    logic [31:0] mask_a;
    logic        clock_b;
    logic        men_b;
    logic        wen_b;
    logic        ren_b;
    logic [7:0]  address_b;
    logic [31:0] din_b;
    logic [31:0] mask_b;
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
    int          clock_edges_a;
    logic        enable_last_a;
    real         edge_at_a;
    real         switch_at_a;
    real         pending_at_a;
    bit [3:0]    busy_a;
    bit          pending_a;
    bit          rose_a;
    int          clock_edges_b;
    logic        enable_last_b;
    real         edge_at_b;
    real         switch_at_b;
    real         pending_at_b;
    bit [3:0]    busy_b;
    bit          pending_b;
    bit          rose_b;

    // Find this macro's fault, if the run names one. The scope name comes
    // from the module itself, so the initial block declares nothing.
    initial begin
        bist_edges = 0;
        stuck_named = 0;
        clock_edges_a = 0;
        enable_last_a = 1'b0;
        edge_at_a = 0.0;
        switch_at_a = 0.0;
        pending_at_a = 0.0;
        busy_a = '0;
        pending_a = 0;
        rose_a = 0;
        clock_edges_b = 0;
        enable_last_b = 1'b0;
        edge_at_b = 0.0;
        switch_at_b = 0.0;
        pending_at_b = 0.0;
        busy_b = '0;
        pending_b = 0;
        rose_b = 0;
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

    assign clock_a   = A_BIST_EN ? A_BIST_CLK : A_CLK;
    assign men_a     = A_BIST_EN ? A_BIST_MEN : A_MEN;
    assign wen_a     = A_BIST_EN ? A_BIST_WEN : A_WEN;
    assign ren_a     = A_BIST_EN ? A_BIST_REN : A_REN;
    assign address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign din_a     = A_BIST_EN ? A_BIST_DIN : A_DIN;
    assign mask_a    = A_BIST_EN ? A_BIST_BM : A_BM;
    assign clock_b   = B_BIST_EN ? B_BIST_CLK : B_CLK;
    assign men_b     = B_BIST_EN ? B_BIST_MEN : B_MEN;
    assign wen_b     = B_BIST_EN ? B_BIST_WEN : B_WEN;
    assign ren_b     = B_BIST_EN ? B_BIST_REN : B_REN;
    assign address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    assign din_b     = B_BIST_EN ? B_BIST_DIN : B_DIN;
    assign mask_b    = B_BIST_EN ? B_BIST_BM : B_BM;

    function automatic logic [31:0] stored(input logic [7:0] at, input logic [31:0] value);
        logic [31:0] result;

        result = value;
        if (stuck_named && bist_edges >= 2 && int'(at) == stuck_address)
            result[stuck_bit] = stuck_value[0];
        return result;
    endfunction

    // Port A: write, read, or write through with the written data
    always @(posedge clock_a) begin
        if (men_a && wen_a) begin
            memory[address_a] <= stored(address_a, (memory[address_a] & ~mask_a) | (din_a & mask_a));
            if (ren_a)
                read_a <= (memory[address_a] & ~mask_a) | (din_a & mask_a);
        end else if (men_a && ren_a) begin
            read_a <= stored(address_a, memory[address_a]);
        end
    end

    // Port B: the same
    always @(posedge clock_b) begin
        if (men_b && wen_b) begin
            memory[address_b] <= stored(address_b, (memory[address_b] & ~mask_b) | (din_b & mask_b));
            if (ren_b)
                read_b <= (memory[address_b] & ~mask_b) | (din_b & mask_b);
        end else if (men_b && ren_b) begin
            read_b <= stored(address_b, memory[address_b]);
        end
    end

    assign A_DOUT = read_a;
    assign B_DOUT = read_b;

    // Note the time of each BIST_EN change. Verilator runs a block with a
    // plain list only when a value that it reads changes, hence both edges.
    always @(posedge A_BIST_EN or negedge A_BIST_EN)
        switch_at_a = $realtime;

    always @(posedge B_BIST_EN or negedge B_BIST_EN)
        switch_at_b = $realtime;

    // Port A: check MEN around each A_BIST_EN change. A_MEN and A_BIST_MEN,
    // taken as a flip-flop takes them, must be low at the A_CLK edge of the
    // change, at the edge before it and at the two after it. Only a change in
    // the time step of an edge is judged, because rst_n drops both between
    // edges, and only from the second edge on. An unknown A_BIST_EN makes no
    // change, and an unknown MEN is not low.
    always @(posedge A_CLK) begin
        busy_a = {busy_a[2:0], A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0};
        if (pending_a && busy_a != 4'b0000)
            $error("A_MEN or A_BIST_MEN high at the A_CLK edges around the A_BIST_EN %s at %0.3f ns (edges %b, oldest first)",
                   rose_a ? "rise" : "fall", pending_at_a, busy_a);
        pending_a = clock_edges_a >= 2 && (A_BIST_EN ^ enable_last_a) === 1'b1 && switch_at_a == edge_at_a;
        rose_a = A_BIST_EN;
        pending_at_a = edge_at_a;
        enable_last_a = A_BIST_EN;
        edge_at_a = $realtime;
        clock_edges_a++;
    end

    // Port B: the same on B_CLK
    always @(posedge B_CLK) begin
        busy_b = {busy_b[2:0], B_MEN !== 1'b0 || B_BIST_MEN !== 1'b0};
        if (pending_b && busy_b != 4'b0000)
            $error("B_MEN or B_BIST_MEN high at the B_CLK edges around the B_BIST_EN %s at %0.3f ns (edges %b, oldest first)",
                   rose_b ? "rise" : "fall", pending_at_b, busy_b);
        pending_b = clock_edges_b >= 2 && (B_BIST_EN ^ enable_last_b) === 1'b1 && switch_at_b == edge_at_b;
        rose_b = B_BIST_EN;
        pending_at_b = edge_at_b;
        enable_last_b = B_BIST_EN;
        edge_at_b = $realtime;
        clock_edges_b++;
    end

endmodule
