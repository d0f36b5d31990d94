// Access record of the head bank models, read by the testbench
//
// A model registers its %m path once and then notes every enabled edge. The
// record is kept only while a bench monitor has set recording, and that
// monitor takes the accesses out of the queue every cycle.
package head_trace_pkg;

    typedef struct {
        int          unit;
        bit          write;
        logic [7:0]  address;
        logic [33:0] data;
    } head_access_t;

    bit           recording = 0;
    string        unit_path [$];
    head_access_t accesses [$];

    function automatic int register_unit(input string path);
        unit_path.push_back(path);
        return unit_path.size() - 1;
    endfunction

    function automatic void note_access(
        input int          unit,
        input bit          write,
        input logic [7:0]  address,
        input logic [33:0] data
    );
        head_access_t access;
        if (!recording)
            return;
        access.unit = unit;
        access.write = write;
        access.address = address;
        access.data = data;
        accesses.push_back(access);
    endfunction

endpackage
