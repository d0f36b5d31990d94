// Access record of the entry queue bank models, read by the testbench
//
// As for the head banks: each model registers its %m path, and its enabled
// edges are queued only while a bench monitor records and drains them.
package queue_trace_pkg;

    typedef struct {
        int         unit;
        bit         write;
        logic [7:0] address;
    } queue_access_t;

    bit            recording = 0;
    string         unit_path [$];
    queue_access_t accesses [$];

    function automatic int register_unit(input string path);
        unit_path.push_back(path);
        return unit_path.size() - 1;
    endfunction

    function automatic void note_access(
        input int         unit,
        input bit         write,
        input logic [7:0] address
    );
        queue_access_t access;
        if (!recording)
            return;
        access.unit = unit;
        access.write = write;
        access.address = address;
        accesses.push_back(access);
    endfunction

endpackage
