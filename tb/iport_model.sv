// Reference model and scoreboard of the input port.
package iport_model;

    // LIMITS
    localparam int MAX_VCS = 8;
    localparam int PORTS = 64;
    localparam int CLASSES = 4;
    localparam int PAIRS = PORTS * CLASSES;
    localparam int NEVER = 32'h3fff_ffff;
    localparam int LEVEL_MARGIN = 3;        // a bus update is used from the second cycle after it
    localparam int RELEASE_CYCLES = 4;      // a grant lowers the reservation within four cycles
    localparam int END_NOTICE_LEAD = 3;
    localparam int BUFFERED_MARGIN = 30;    // cycles from the link to the buffer, with room to spare
    localparam int MAX_PRINTED_ERRORS = 12;

    // PACKET KINDS
    localparam int KIND_DATA = 0;
    localparam int KIND_CONFIG = 1;
    localparam int KIND_BAD_TERMINAL = 2;
    localparam int KIND_BAD_REPLY = 3;
    localparam int KIND_BAD_VC = 4;
    localparam int KIND_LISTED = 5;         // sent to the first port of its list
    localparam int KIND_BAD_HOPS = 6;
    localparam int KIND_BAD_LIST = 7;
    localparam int FIRST_TERMINAL_PORT = 45;

    function automatic bit discarded_kind(int kind);
        return kind == KIND_BAD_TERMINAL || kind == KIND_BAD_REPLY || kind == KIND_BAD_VC || kind == KIND_BAD_HOPS
               || kind == KIND_BAD_LIST;
    endfunction

    // HEADER FIELDS
    function automatic int coordinate(logic [31:0] flit, int dimension);
        return int'(flit[4*dimension +: 4]);
    endfunction

    function automatic int terminal_of(logic [31:0] flit);
        return int'(flit[16:12]);
    endfunction

    function automatic int partition_of(logic [31:0] flit);
        return int'(flit[23:20]);
    endfunction

    function automatic int type_of(logic [31:0] flit);
        return int'(flit[25:24]);
    endfunction

    function automatic int hops_of(logic [31:0] flit);
        return int'(flit[28:26]);
    endfunction

    function automatic logic [31:0] make_header(int dest0, int dest1, int dest2, int terminal, int deroute,
                                                int partition, int kind, int hops, int user = 0);
        logic [31:0] flit;
        flit = '0;
        flit[3:0] = dest0[3:0];
        flit[7:4] = dest1[3:0];
        flit[11:8] = dest2[3:0];
        flit[16:12] = terminal[4:0];
        flit[19:17] = deroute[2:0];
        flit[23:20] = partition[3:0];
        flit[25:24] = kind[1:0];
        flit[28:26] = hops[2:0];
        flit[31:29] = user[2:0];
        return flit;
    endfunction

    // PORT LIST
    function automatic int list_length(logic [31:0] list);
        return int'(list[2:0]);
    endfunction

    function automatic int list_entry(logic [31:0] list, int index);
        return int'(list[3 + 6*index +: 6]);
    endfunction

    function automatic logic [31:0] make_list(int length, int entry0, int entry1 = 0, int entry2 = 0, int entry3 = 0,
                                              int carried = 0);
        logic [31:0] list;
        list[2:0] = length[2:0];
        list[8:3] = entry0[5:0];
        list[14:9] = entry1[5:0];
        list[20:15] = entry2[5:0];
        list[26:21] = entry3[5:0];
        list[31:27] = carried[4:0];
        return list;
    endfunction

    function automatic logic [31:0] moved_list(logic [31:0] list);
        logic [31:0] moved;
        moved = list;
        moved[2:0] = list[2:0] - 3'd1;
        moved[20:3] = list[26:9];
        moved[26:21] = '0;
        return moved;
    endfunction

    // Network ports take the hops field as their VC, terminal ports keep the packet's own.
    function automatic int output_vc(logic [31:0] header, int vc, int route_port);
        return (route_port < FIRST_TERMINAL_PORT) ? hops_of(header) : vc;
    endfunction

    function automatic int minimal_offset(logic [31:0] flit, logic [11:0] self_coord, int dimension);
        return (coordinate(flit, dimension) - int'(self_coord[4*dimension +: 4])) & 15;
    endfunction

    function automatic int network_port(int dimension, int offset);
        return 15 * dimension + offset - 1;
    endfunction

    // Header of the reply to a request: its flit 3, typed as a reply, with the request's hop count.
    function automatic logic [31:0] reply_header(logic [255:0] request);
        logic [31:0] header;
        header = request[127:96];
        header[25:24] = 2'd2;
        header[28:26] = request[28:26];
        return header;
    endfunction

    // RANDOM NUMBERS
    // Own generator, so that both simulators draw the same stimulus from one seed.
    class random_source;
        bit [63:0] state;

        function new(bit [63:0] seed);
            state = seed ^ 64'h9e37_79b9_7f4a_7c15;
            if (state == 0)
                state = 64'h1;
            repeat (8)
                void'(next());
        endfunction

        function bit [31:0] next();
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            return state[63:32] ^ state[31:0];
        endfunction

        function int range(int low, int high);
            bit [31:0] span;
            if (high <= low)
                return low;
            span = 32'(high - low + 1);
            return low + int'(next() % span);
        endfunction

        function bit chance(int percent);
            return range(0, 99) < percent;
        endfunction

        function logic [255:0] word();
            logic [255:0] value;
            for (int flit = 0; flit < 8; flit++)
                value[32*flit +: 32] = next();
            return value;
        endfunction
    endclass

    // ROUTE VIEW
    // Register values and table entries that one decision uses.
    class route_view;
        logic [11:0] self_coord;
        logic [3:0]  bias;
        bit          adaptive;
        logic [31:0] entry [3];
        bit          entry_known [3];

        function new();
            self_coord = '0;
            bias = 4'd4;
            adaptive = 1'b0;
            for (int d = 0; d < 3; d++) begin
                entry[d] = '0;
                entry_known[d] = 1'b0;
            end
        endfunction
    endclass

    // PACKET RECORD
    class packet_record;
        int          id;
        int          vc;
        int          length;
        int          kind;
        logic [255:0] data [$];
        logic [3:0]  count [$];
        logic [31:0] route_header;
        bit          listed;                    // routed by the list in route_list, with no decision
        logic [31:0] route_list;
        route_view   view;                  // values when the header arrived
        bit          skip_sure;                 // skipped the route queue for certain, as its test showed
        int          epoch;
        int          send_cycle;
        int          words_sent;
        int          send_limit;                // words the upstream may send for now, -1 for all
        bit          abandoned;
        bit          may_be_cut;
        bit          cut;
        bit          closing_due;               // open in header decode at a receive reset, so a closing word follows
        int          request_cycle;
        int          grant_cycle;
        int          port;
        int          request_length;
        int          end_cycle;
        int          first_cycle;
        int          tail_cycle;
        int          words_out;
        int          out_vc;                    // xbar_vc of its header
        int          request_out_vc;
        int          request_class;
        logic [31:0] out_header;                // header flit and list as they left
        logic [31:0] out_list;

        function new(int number, int channel);
            id = number;
            vc = channel;
            length = 0;
            kind = KIND_DATA;
            route_header = '0;
            listed = 1'b0;
            route_list = '0;
            view = null;
            skip_sure = 1'b0;
            epoch = 0;
            send_cycle = 0;
            words_sent = 0;
            send_limit = -1;
            abandoned = 1'b0;
            may_be_cut = 1'b0;
            cut = 1'b0;
            closing_due = 1'b0;
            request_cycle = -1;
            grant_cycle = NEVER;
            port = -1;
            request_length = 0;
            end_cycle = -1;
            first_cycle = -1;
            tail_cycle = -1;
            words_out = 0;
            out_vc = -1;
            request_out_vc = -1;
            request_class = -1;
            out_header = '0;
            out_list = '0;
        endfunction

        function void add_word(logic [255:0] value, logic [3:0] flits);
            data.push_back(value);
            count.push_back(flits);
            length = data.size();
        endfunction
    endclass

    // REQUEST RECORD
    class request_record;
        int           vc;
        int           port;
        int           vc_class;
        int           out_vc;
        int           length;
        int           cycle;
        int           end_cycle;
        bit           granted;
        int           grant_cycle;
        bit           started;
        packet_record packet;

        function new(int channel, int output_port, int request_class, int output_channel, int words, int when);
            vc = channel;
            port = output_port;
            vc_class = request_class;
            out_vc = output_channel;
            length = words;
            cycle = when;
            end_cycle = -1;
            granted = 1'b0;
            grant_cycle = NEVER;
            started = 1'b0;
            packet = null;
        endfunction
    endclass

    // EXPECTED WORD
    class expected_word;
        logic [255:0] data;
        logic [255:0] mask;                 // bits compared
        logic [3:0]   count;
        bit           tail;
        bit           header;
        bit           maybe;                // may be lost in the FIFO by a receive reset
        bit           no_credit;            // credit already counted in a reissue after a receive reset
        realtime      sample_time;
        int           arrival_cycle;
        packet_record packet;

        function new(packet_record owner, logic [255:0] value, logic [3:0] flits, bit last, bit first, realtime sampled);
            packet = owner;
            data = value;
            mask = '1;
            count = flits;
            tail = last;
            header = first;
            maybe = 1'b0;
            no_credit = 1'b0;
            sample_time = sampled;
            arrival_cycle = 0;
        endfunction
    endclass

    // HOP CHOICE
    // Candidates of one decision, in the order of the tie rule: dimension, minimal first, then offset.
    class hop_choice;
        int count;
        int port [48];
        int dimension [48];
        int offset [48];
        bit minimal [48];
        int bias [48];
        int limit [48];

        function void collect(route_view view, logic [31:0] header);
            count = 0;
            for (int d = 0; d < 3; d++)
                if (coordinate(header, d) != int'(view.self_coord[4*d +: 4])) begin
                    int best;
                    best = minimal_offset(header, view.self_coord, d);
                    add(d, best, 1'b1, 0, 0);
                    if (view.adaptive && !header[17+d]) begin
                        for (int k = 1; k < 16; k++)
                            if (k != best && view.entry[d][k-1])
                                add(d, k, 1'b0, int'(view.bias), int'(view.entry[d][18:15]));
                    end
                end
        endfunction

        function void add(int d, int k, bit is_minimal, int extra, int threshold);
            port[count] = network_port(d, k);
            dimension[count] = d;
            offset[count] = k;
            minimal[count] = is_minimal;
            bias[count] = extra;
            limit[count] = threshold;
            count++;
        endfunction

        function int minimal_index(int d);
            for (int index = 0; index < count; index++)
                if (dimension[index] == d && minimal[index])
                    return index;
            return -1;
        endfunction

        // Exact decision from known costs of the packet's class.
        function int decide(route_view view, logic [31:0] header, int cost [PORTS]);
            int chosen;
            int chosen_cost;
            collect(view, header);
            if (count == 0)
                return 45 + terminal_of(header);
            chosen = -1;
            chosen_cost = 0;
            for (int index = 0; index < count; index++)
                if (minimal[index] || cost[port[minimal_index(dimension[index])]] >= limit[index]) begin
                    int total;
                    total = cost[port[index]] + bias[index];
                    if (chosen < 0 || total < chosen_cost) begin
                        chosen = index;
                        chosen_cost = total;
                    end
                end
            return port[chosen];
        endfunction

        // Whether a route fits the rules when each cost is only known within bounds.
        function string judge(route_view view, logic [31:0] header, int chosen_port, int low [PORTS], int high [PORTS]);
            int chosen;
            int chosen_low;
            collect(view, header);
            if (count == 0) begin
                if (chosen_port != 45 + terminal_of(header))
                    return $sformatf("all dimensions aligned, so terminal port %0d is due, not port %0d",
                                     45 + terminal_of(header), chosen_port);
                return "";
            end
            chosen = -1;
            for (int index = 0; index < count; index++)
                if (port[index] == chosen_port)
                    chosen = index;
            if (chosen < 0)
                return $sformatf("port %0d is no candidate of this header", chosen_port);
            if (!minimal[chosen] && high[port[minimal_index(dimension[chosen])]] < limit[chosen])
                return $sformatf("deroute to port %0d while the minimal cost (at most %0d) is below the limit %0d",
                                 chosen_port, high[port[minimal_index(dimension[chosen])]], limit[chosen]);
            chosen_low = low[chosen_port] + bias[chosen];
            for (int index = 0; index < count; index++)
                if (index != chosen && (minimal[index] || low[port[minimal_index(dimension[index])]] >= limit[index])) begin
                    int other_high;
                    other_high = high[port[index]] + bias[index];
                    if (chosen_low > other_high || (chosen_low == other_high && index < chosen))
                        return $sformatf("port %0d (cost at least %0d) taken over port %0d (cost at most %0d)",
                                         chosen_port, chosen_low, port[index], other_high);
                end
            return "";
        endfunction
    endclass

    // Dimension derouted by a route, or -1.
    function automatic int deroute_dimension(route_view view, logic [31:0] header, int route_port);
        int d;
        int k;
        if (route_port < 0 || route_port >= 45)
            return -1;
        d = route_port / 15;
        k = route_port % 15 + 1;
        if (coordinate(header, d) == int'(view.self_coord[4*d +: 4]))
            return -1;
        return (k == minimal_offset(header, view.self_coord, d)) ? -1 : d;
    endfunction

    function automatic logic [31:0] leaving_header(route_view view, logic [31:0] header, int route_port);
        int d;
        d = deroute_dimension(view, header, route_port);
        if (d >= 0)
            header[17+d] = 1'b1;
        return header;
    endfunction

    // PORT STATE
    // Registers and route tables as the configuration requests leave them.
    class port_state;
        logic [11:0] self_coord;
        logic [3:0]  bias;
        bit          adaptive;
        int          errors;
        int          num_vcs;
        int          region;
        logic [31:0] table_entry [3][256];
        bit          table_known [3][256];
        int          change_cycle [$];           // writes that can change a route, in arrival order
        int          change_target [$];
        int          change_address [$];
        logic [31:0] change_value [$];

        function new();
            num_vcs = 0;
            region = 0;
            for (int d = 0; d < 3; d++)
                for (int address = 0; address < 256; address++) begin
                    table_entry[d][address] = '0;
                    table_known[d][address] = 1'b0;
                end
            core_reset();
        endfunction

        function void core_reset();
            self_coord = '0;
            bias = 4'd4;
            adaptive = 1'b0;
            errors = 0;
        endfunction

        function void count_error();
            if (errors < 16'hffff)
                errors++;
        endfunction

        function route_view view(logic [31:0] header);
            route_view snapshot;
            snapshot = new();
            snapshot.self_coord = self_coord;
            snapshot.bias = bias;
            snapshot.adaptive = adaptive;
            for (int d = 0; d < 3; d++) begin
                int address;
                address = partition_of(header) * 16 + coordinate(header, d);
                snapshot.entry[d] = table_entry[d][address];
                snapshot.entry_known[d] = table_known[d][address];
            end
            return snapshot;
        endfunction

        function logic [31:0] port_info();
            logic [31:0] value;
            value = '0;
            value[3:0] = num_vcs[3:0];
            value[13:8] = region[5:0];
            return value;
        endfunction

        // Reply to one request. Sets known to 0 where flit 2 reads a table entry never written.
        function void log_change(int when, int target, int address, logic [31:0] value);
            change_cycle.push_back(when);
            change_target.push_back(target);
            change_address.push_back(address);
            change_value.push_back(value);
        endfunction

        // Table entry as the logged writes up to one of them left it.
        function logic [31:0] logged_entry(int target, int address, int last_change, output bit known);
            for (int index = last_change; index >= 0; index--)
                if (change_target[index] == target && change_address[index] == address) begin
                    known = 1'b1;
                    return change_value[index];
                end
            known = 1'b0;
            return '0;
        endfunction

        function logic [255:0] configure(logic [255:0] request, int when, output bit known);
            logic [31:0] command;
            logic [31:0] write_data;
            logic [31:0] old_value;
            logic [255:0] reply;
            bit write;
            int target;
            int address;
            bit status;
            command = request[63:32];
            write_data = request[95:64];
            write = command[0];
            target = int'(command[5:4]);
            address = int'(command[15:8]);
            status = 1'b0;
            known = 1'b1;
            old_value = '0;
            if (target < 3) begin
                old_value = table_entry[target][address];
                known = table_known[target][address];
                if (write) begin
                    table_entry[target][address] = write_data;
                    table_known[target][address] = 1'b1;
                    log_change(when, target, address, write_data);
                end
            end else begin
                case (address)
                    0: old_value = {20'b0, self_coord};
                    1: old_value = {28'b0, bias};
                    2: old_value = {31'b0, adaptive};
                    3: old_value = {16'b0, errors[15:0]};
                    4: old_value = port_info();
                    default: status = 1'b1;
                endcase
                if (write && address < 3)
                    log_change(when, 3, address, write_data);
                if (write) begin
                    case (address)
                        0: self_coord = write_data[11:0];
                        1: bias = write_data[3:0];
                        2: adaptive = write_data[0];
                        3: errors = 0;
                        default: ;
                    endcase
                end
            end
            reply = '0;
            reply[31:0] = reply_header(request);
            reply[63:32] = command;
            reply[95:64] = write ? write_data : old_value;
            reply[127:96] = {31'b0, status};
            reply[159:128] = request[191:160];
            if (write)
                known = 1'b1;
            return reply;
        endfunction
    endclass

    // SCOREBOARD
    class scoreboard;
        port_state    state;
        hop_choice    choice;
        int           errors;
        int           cycle;
        int           epoch;
        bit           vcs_known;
        int           num_vcs;
        int           region;
        packet_record packets [$];

        // link side
        int           credits [MAX_VCS];          // held by the upstream
        int           owed [MAX_VCS];             // credits the block may still return
        int           initial_credits [MAX_VCS];
        bit           ready;
        bit           link_blocked;               // words are discarded until credit_ready rises
        realtime      blocked_since;
        realtime      last_special_time;          // last configuration or invalid header on the link
        bit           registers_uncertain;
        bit           credits_uncertain;
        packet_record open_on_link [MAX_VCS];
        int           closing_waiting [MAX_VCS];  // closing words due that have not left
        int           link_words;
        int           discarded_words;
        int           late_words;                 // sent after credit_ready fell, before the upstream stopped

        // buffer and crossbar
        expected_word expected [MAX_VCS][$];
        request_record requests [MAX_VCS][$];
        request_record request_log [MAX_VCS][$];   // every request, never pruned
        request_record grant_order [$];
        int           granted_open;
        int           tails_done;                 // granted packets whose tail has left, over the run
        bit           in_packet;
        request_record current;
        bit           current_buffered;           // every word of the packet leaving was buffered at its start
        int           last_word_cycle;
        int           last_tail_cycle;
        int           xbar_words;
        int           requests_seen;
        int           reset_fall_cycle;
        int           queue_settled_cycles [$];   // every header sent before one that found room in the route queue was decided by then
        int           buffered_margin;            // cycles from the link pins after which a word counts as buffered
        int           ended_vc [2];               // VCs of the last two packets whose tails left, the latest first
        int           ended_words [2];
        int           advance_after_single;       // packets granted in advance behind a one-word packet of another VC
        int           late_after_single;          // buffered packets granted one cycle before such a tail

        // congestion history, one list per (port, class)
        int           history_cycle [PAIRS][$];
        packet_record stranded [$];               // routed, then cleared by a core reset before leaving
        logic [PORTS-1:0] stranded_ports [$];
        int           history_level [PAIRS][$];
        bit           history_maybe [PAIRS][$];
        bit           core_in_reset;

        function new();
            state = new();
            choice = new();
            errors = 0;
            cycle = 0;
            epoch = 0;
            vcs_known = 1'b0;
            num_vcs = MAX_VCS;
            region = 0;
            ready = 1'b0;
            link_blocked = 1'b1;
            blocked_since = 0;
            last_special_time = -1.0e9;
            registers_uncertain = 1'b0;
            credits_uncertain = 1'b0;
            link_words = 0;
            discarded_words = 0;
            late_words = 0;
            granted_open = 0;
            tails_done = 0;
            in_packet = 1'b0;
            current = null;
            current_buffered = 1'b0;
            last_word_cycle = -1;
            last_tail_cycle = -1;
            xbar_words = 0;
            requests_seen = 0;
            reset_fall_cycle = -100;
            buffered_margin = BUFFERED_MARGIN;
            for (int index = 0; index < 2; index++) begin
                ended_vc[index] = -1;
                ended_words[index] = 0;
            end
            advance_after_single = 0;
            late_after_single = 0;
            core_in_reset = 1'b1;
            for (int v = 0; v < MAX_VCS; v++) begin
                credits[v] = 0;
                owed[v] = 0;
                initial_credits[v] = 0;
                open_on_link[v] = null;
                closing_waiting[v] = 0;
            end
        endfunction

        // REPORTS
        function void fail(string text);
            errors++;
            if (errors <= MAX_PRINTED_ERRORS)
                $display("MISMATCH cycle %0d: %s", cycle, text);
            else if (errors == MAX_PRINTED_ERRORS + 1)
                $display("MISMATCH cycle %0d: further mismatches are not printed", cycle);
        endfunction

        function void note(string text);
            $display("NOTE cycle %0d: %s", cycle, text);
        endfunction

        function bit valid_vc(int vc);
            return vc < num_vcs;
        endfunction

        function void set_vcs(int count, int size);
            num_vcs = count;
            region = size;
            state.num_vcs = count;
            state.region = size;
            vcs_known = 1'b1;
        endfunction

        function packet_record new_packet(int vc);
            packet_record packet;
            packet = new(packets.size(), vc);
            packet.epoch = epoch;
            packets.push_back(packet);
            return packet;
        endfunction

        // LINK
        // One word on the link_ pins; sample_time is the edge at which the block takes it.
        function void link_word(packet_record packet, int index, realtime sample_time);
            int vc;
            bit first;
            bit last;
            expected_word entry;
            vc = packet.vc;
            first = (index == 0);
            last = (index == packet.length - 1);
            link_words++;
            packet.words_sent++;
            if (!valid_vc(vc)) begin
                if (first) begin
                    packet.kind = KIND_BAD_VC;
                    note_special(sample_time);
                    if (!link_blocked)
                        state.count_error();
                end
                discarded_words++;
                return;
            end

            // Words that meet a blocked link were sent on credits that the fall of credit_ready took back.
            if (link_blocked) begin
                if (credits[vc] > 0)
                    credits[vc]--;
                discarded_words++;
                return;
            end
            if (credits[vc] <= 0)
                fail($sformatf("the testbench sent on VC %0d without a credit", vc));
            else
                credits[vc]--;
            if (first) begin
                packet.send_cycle = cycle;
                packet.epoch = epoch;
                classify(packet, sample_time);
            end
            open_on_link[vc] = last ? null : packet;
            if (discarded_kind(packet.kind)) begin
                discarded_words++;
                owed[vc]++;
                return;
            end
            if (packet.kind == KIND_CONFIG) begin
                bit known;
                logic [255:0] reply;
                reply = state.configure(packet.data[0], cycle, known);
                if (packet.view != null)
                    packet.view.self_coord = state.self_coord;
                entry = new(packet, reply, 4'd5, 1'b1, 1'b1, sample_time);
                entry.arrival_cycle = cycle;
                if (!known)
                    entry.mask[95:64] = '0;
                if (registers_uncertain && packet.data[0][37:36] == 2'd3)
                    entry.mask[95:64] = '0;
                expected[vc].push_back(entry);
                return;
            end
            entry = new(packet, packet.data[index], packet.count[index], last, first, sample_time);
            entry.arrival_cycle = cycle;
            expected[vc].push_back(entry);
        endfunction

        function void note_special(realtime sample_time);
            last_special_time = sample_time;
        endfunction

        // A word that the upstream sent before it saw credit_ready fall, and that reaches the
        // pins after the fall. The block must drop it, return no credit for it and count no error.
        function void late_word(packet_record packet);
            link_words++;
            discarded_words++;
            late_words++;
            packet.words_sent++;
            packet.abandoned = 1'b1;
            packet.may_be_cut = 1'b1;
        endfunction

        // Whether a header would leave this switch on a network port, by SELF as it stands.
        function bit leaves_on_network(logic [31:0] header, logic [31:0] list, bit listed);
            if (listed)
                return list_entry(list, 0) < FIRST_TERMINAL_PORT;
            for (int d = 0; d < 3; d++)
                if (coordinate(header, d) != int'(state.self_coord[4*d +: 4]))
                    return 1'b1;
            return 1'b0;
        endfunction

        // A hop count of 7 has no successor in its field, so it never takes a network hop either.
        function bit no_network_vc(logic [31:0] header);
            return hops_of(header) >= num_vcs || hops_of(header) == 7;
        endfunction

        function bit too_many_hops(logic [31:0] header, logic [31:0] list, bit listed);
            return no_network_vc(header) && leaves_on_network(header, list, listed);
        endfunction

        function void discard(packet_record packet, int kind, realtime sample_time);
            packet.kind = kind;
            note_special(sample_time);
            state.count_error();
        endfunction

        function void classify(packet_record packet, realtime sample_time);
            logic [31:0] header;
            logic [31:0] list;
            header = packet.data[0][31:0];
            list = packet.data[0][159:128];
            if ((type_of(header) == 1 || type_of(header) == 2) && packet.length == 1) begin
                if (list_length(list) > 4) begin
                    discard(packet, KIND_BAD_LIST, sample_time);
                    return;
                end
                if (list_length(list) > 0) begin
                    if (terminal_of(header) > 18) begin
                        discard(packet, KIND_BAD_TERMINAL, sample_time);
                        return;
                    end
                    if (too_many_hops(header, list, 1'b1)) begin
                        discard(packet, KIND_BAD_HOPS, sample_time);
                        return;
                    end
                    packet.kind = KIND_LISTED;
                    packet.route_header = header;
                    packet.listed = 1'b1;
                    packet.route_list = list;
                    return;
                end
                if (type_of(header) == 1) begin
                    logic [31:0] reply;
                    logic [31:0] reply_list;
                    bit listed;
                    reply = reply_header(packet.data[0]);
                    reply_list = packet.data[0][191:160];
                    listed = list_length(reply_list) > 0;
                    note_special(sample_time);
                    if (terminal_of(reply) > 18 || list_length(reply_list) > 4 || too_many_hops(reply, reply_list, listed)) begin
                        discard(packet, KIND_BAD_REPLY, sample_time);
                        return;
                    end
                    packet.kind = KIND_CONFIG;
                    packet.route_header = reply;
                    packet.listed = listed;
                    packet.route_list = reply_list;
                    if (!listed)
                        packet.view = state.view(reply);
                    return;
                end
            end
            if (terminal_of(header) > 18) begin
                discard(packet, KIND_BAD_TERMINAL, sample_time);
                return;
            end
            if (too_many_hops(header, '0, 1'b0)) begin
                discard(packet, KIND_BAD_HOPS, sample_time);
                return;
            end
            packet.kind = KIND_DATA;
            packet.route_header = header;
            packet.view = state.view(header);
        endfunction

        // RESETS
        // A receive reset asserted at time moment: words taken later are discarded, and
        // words taken within window before it may have been lost in the FIFO.
        function void rx_reset(realtime moment, realtime window);
            link_blocked = 1'b1;
            blocked_since = moment;
            if (last_special_time >= moment - window) begin
                registers_uncertain = 1'b1;
                note("a configuration or invalid header was in flight at a receive reset, so register reads are not checked until a core reset");
            end
            for (int v = 0; v < MAX_VCS; v++) begin
                for (int index = expected[v].size() - 1; index >= 0; index--) begin
                    expected_word entry;
                    entry = expected[v][index];
                    if (entry.sample_time > moment) begin
                        entry.packet.may_be_cut = 1'b1;
                        expected[v].delete(index);
                    end else if (entry.sample_time >= moment - window) begin
                        entry.maybe = 1'b1;
                        entry.packet.may_be_cut = 1'b1;
                        credits_uncertain = 1'b1;
                    end
                end
                if (open_on_link[v] != null) begin
                    open_on_link[v].abandoned = 1'b1;
                    open_on_link[v].may_be_cut = 1'b1;
                    open_on_link[v] = null;
                end
                mark_closing(v);
            end
        endfunction

        // The packet open in header decode gets a closing word. Only a packet whose last
        // buffered word surely arrived is counted, since credits are uncertain otherwise.
        function void mark_closing(int vc);
            packet_record packet;
            packet = null;
            if (expected[vc].size() > 0) begin
                if (!expected[vc][$].tail && !expected[vc][$].maybe)
                    packet = expected[vc][$].packet;
            end else if (in_packet && current != null) begin
                if (current.vc == vc)
                    packet = current.packet;
            end
            if (packet == null)
                return;
            if (!packet.closing_due && !packet.cut) begin
                packet.closing_due = 1'b1;
                closing_waiting[vc]++;
            end
        endfunction

        // The core reset takes effect: the buffer, requests, grants and congestion state are cleared.
        function void core_reset(int when, realtime moment);
            if (core_in_reset)
                return;
            core_in_reset = 1'b1;
            link_blocked = 1'b1;
            blocked_since = moment;
            epoch++;
            state.core_reset();
            registers_uncertain = 1'b0;
            for (int v = 0; v < MAX_VCS; v++) begin
                expected[v].delete();
                requests[v].delete();
                open_on_link[v] = null;
                closing_waiting[v] = 0;
            end
            grant_order.delete();
            granted_open = 0;
            in_packet = 1'b0;
            current = null;
            last_tail_cycle = -1;
            for (int index = 0; index < 2; index++)
                ended_vc[index] = -1;
            for (int pair = 0; pair < PAIRS; pair++)
                record_level(pair, when, 0, 1'b0);
        endfunction

        function void core_reset_done(int when);
            core_in_reset = 1'b0;
            reset_fall_cycle = when;
        endfunction

        function void ready_changed(bit level);
            if (level == ready)
                return;
            ready = level;
            if (!level) begin
                for (int v = 0; v < MAX_VCS; v++) begin
                    credits[v] = 0;
                    owed[v] = 0;
                end
                link_blocked = 1'b1;
                return;
            end
            link_blocked = 1'b0;
            if (!vcs_known)
                return;
            for (int v = 0; v < MAX_VCS; v++) begin
                int occupied;
                occupied = 0;
                foreach (expected[v][index]) begin
                    if (expected[v][index].maybe)
                        expected[v][index].no_credit = 1'b1;
                    else
                        occupied++;
                end
                // A closing word still buffered counts as occupied, and in the kept slot it makes the balance -1.
                occupied += closing_waiting[v];
                owed[v] = valid_vc(v) ? region - 1 - occupied : 0;
            end
        endfunction

        function void credit(int vc);
            if (!ready) begin
                fail($sformatf("credit_valid for VC %0d while credit_ready is 0", vc));
                return;
            end
            if (!vcs_known) begin
                initial_credits[vc]++;
                credits[vc]++;
                return;
            end
            if (!valid_vc(vc)) begin
                fail($sformatf("credit for VC %0d, at or above NUM_VCS %0d", vc, num_vcs));
                return;
            end
            if (owed[vc] <= 0)
                fail($sformatf("credit for VC %0d that no word has earned (upstream holds %0d)", vc, credits[vc]));
            else
                owed[vc]--;
            credits[vc]++;
            if (credits[vc] + outstanding_on(vc) > region - 1 + closing_room(vc))
                fail($sformatf("upstream holds %0d credits for VC %0d with %0d of its words in the block, more than R - 1 = %0d",
                               credits[vc], vc, outstanding_on(vc), region - 1));
        endfunction

        // CREDIT BUS
        function void record_level(int pair, int when, int level, bit maybe);
            int last;
            last = history_cycle[pair].size() - 1;
            if (!maybe && last >= 0 && !history_maybe[pair][last] && history_level[pair][last] == level)
                return;
            if (last >= 0 && history_cycle[pair][last] == when && !history_maybe[pair][last] && !maybe) begin
                history_level[pair][last] = level;
                return;
            end
            history_cycle[pair].push_back(when);
            history_level[pair].push_back(level);
            history_maybe[pair].push_back(maybe);
        endfunction

        // Levels of one port as they are on the pins in cycle when; maybe marks an update
        // that a core reset around it may have dropped.
        function void bus_update(int when, int output_port, logic [15:0] levels, bit maybe);
            for (int c = 0; c < CLASSES; c++)
                record_level(output_port * CLASSES + c, when, int'(levels[4*c +: 4]), maybe);
        endfunction

        function void level_range(int pair, int first, int last, output int low, output int high);
            int index;
            index = history_cycle[pair].size() - 1;
            while (index >= 0 && history_cycle[pair][index] > first)
                index--;
            low = (index >= 0) ? history_level[pair][index] : 0;
            high = low;
            for (int back = index; back >= 0 && history_maybe[pair][back]; back--) begin
                int level;
                level = (back > 0) ? history_level[pair][back-1] : 0;
                low = (level < low) ? level : low;
                high = (level > high) ? level : high;
            end
            for (int ahead = index + 1; ahead < history_cycle[pair].size() && history_cycle[pair][ahead] <= last; ahead++) begin
                low = (history_level[pair][ahead] < low) ? history_level[pair][ahead] : low;
                high = (history_level[pair][ahead] > high) ? history_level[pair][ahead] : high;
            end
        endfunction

        // ALLOCATOR
        function int waiting(int vc);
            int count;
            count = 0;
            foreach (requests[vc][index])
                if (!requests[vc][index].granted)
                    count++;
            return count;
        endfunction

        function request_record oldest_waiting(int vc);
            foreach (requests[vc][index])
                if (!requests[vc][index].granted)
                    return requests[vc][index];
            return null;
        endfunction

        function void request(int vc, int output_port, int request_class, int out_vc, int length);
            request_record entry;
            requests_seen++;
            if (!valid_vc(vc))
                fail($sformatf("request for VC %0d, at or above NUM_VCS", vc));
            if (!valid_vc(out_vc))
                fail($sformatf("request of VC %0d for output VC %0d, at or above NUM_VCS", vc, out_vc));
            if (request_class != out_vc % 4)
                fail($sformatf("request of VC %0d for output VC %0d carries class %0d, not %0d", vc, out_vc, request_class,
                               out_vc % 4));
            if (waiting(vc) >= 3)
                fail($sformatf("fourth request of VC %0d waiting for a grant", vc));
            if (cycle < reset_fall_cycle + 1)
                fail($sformatf("request %0d cycles after alloc_in_reset fell", cycle - reset_fall_cycle));
            entry = new(vc, output_port, request_class, out_vc, length, cycle);
            requests[vc].push_back(entry);
            request_log[vc].push_back(entry);
        endfunction

        function void end_notice(int vc);
            foreach (requests[vc][index]) begin
                request_record entry;
                entry = requests[vc][index];
                if (entry.length == 0 && entry.end_cycle < 0) begin
                    entry.end_cycle = cycle;
                    return;
                end
            end
            fail($sformatf("end notice for VC %0d with no request of length 0 waiting for one", vc));
        endfunction

        // The testbench's allocator grants the oldest waiting request of a VC on the pins in cycle when.
        function void grant(int vc, int when);
            request_record entry;
            entry = oldest_waiting(vc);
            if (entry == null) begin
                fail($sformatf("testbench granted VC %0d with no request waiting", vc));
                return;
            end
            entry.granted = 1'b1;
            entry.grant_cycle = when;
            grant_order.push_back(entry);
            granted_open++;
        endfunction

        // CROSSBAR
        function bit fits(expected_word entry, logic [255:0] data, logic [3:0] count, bit tail, logic [255:0] wanted,
                          logic [255:0] mask);
            return ((data ^ wanted) & mask) == '0 && count == entry.count && tail == entry.tail;
        endfunction

        // Values a decision may have used: those at the header's arrival, and each state after a
        // later write that arrived before the request, since such a decision may see either. A
        // header that may have skipped the route queue can also have kept its offsets from a
        // SELF that was written while it waited. Once the route queue has settled, a write can
        // only reach the headers sent before that which skipped the queue. A header that surely
        // skipped it keeps its offsets through every write of SELF.
        function void candidate_views(packet_record packet, int last_cycle, ref route_view views [$]);
            route_view current_view;
            int first;
            int skip_possible;
            bit settled;
            skip_possible = -1;
            views.delete();
            if (packet.view == null)
                return;
            views.push_back(packet.view);
            first = state.change_cycle.size();
            while (first > 0 && state.change_cycle[first-1] >= packet.send_cycle)
                first--;
            current_view = packet.view;
            for (int index = first; index < state.change_cycle.size() && state.change_cycle[index] <= last_cycle; index++) begin
                route_view next_view;
                int target;
                bit relevant;
                relevant = 1'b1;
                next_view = new();
                next_view.self_coord = current_view.self_coord;
                next_view.bias = current_view.bias;
                next_view.adaptive = current_view.adaptive;
                for (int d = 0; d < 3; d++) begin
                    next_view.entry[d] = current_view.entry[d];
                    next_view.entry_known[d] = current_view.entry_known[d];
                end
                target = state.change_target[index];
                if (target == 3) begin
                    case (state.change_address[index])
                        0: next_view.self_coord = state.change_value[index][11:0];
                        1: next_view.bias = state.change_value[index][3:0];
                        default: next_view.adaptive = state.change_value[index][0];
                    endcase
                end else if (state.change_address[index] == partition_of(packet.route_header) * 16
                                                           + coordinate(packet.route_header, target)) begin
                    next_view.entry[target] = state.change_value[index];
                    next_view.entry_known[target] = 1'b1;
                end else begin
                    relevant = 1'b0;
                end
                settled = 1'b0;
                foreach (queue_settled_cycles[which])
                    if (packet.send_cycle < queue_settled_cycles[which] && state.change_cycle[index] >= queue_settled_cycles[which])
                        settled = 1'b1;
                if (relevant) begin
                    if (!settled && !(packet.skip_sure && next_view.self_coord != packet.view.self_coord))
                        views.push_back(next_view);
                    current_view = next_view;
                end

                // SELF changed while the header waited: it may have skipped the queue
                if (next_view.self_coord != packet.view.self_coord || settled && relevant) begin
                    if (skip_possible < 0)
                        skip_possible = packet.skip_sure || may_have_skipped(packet);
                    if (skip_possible == 1)
                        views.push_back(skipped_view(packet, next_view, index));
                end
            end
        endfunction

        // The route queue can have been full for a header only if R - 1 headers reached the pins
        // before it and were not yet requested when it did.
        function bit may_have_skipped(packet_record packet);
            int ahead;
            ahead = 0;
            foreach (packets[index]) begin
                packet_record other;
                other = packets[index];
                if (other != packet && other.epoch == packet.epoch && other.words_sent > 0
                    && (other.view != null || other.listed) && other.send_cycle <= packet.send_cycle
                    && (other.request_cycle < 0 || other.request_cycle > packet.send_cycle))
                    ahead++;
            end
            return ahead >= region - 1;
        endfunction

        // A header that skipped the queue keeps its offsets from SELF at its arrival, and reads the
        // table entries that SELF at its decision gives those offsets.
        function route_view skipped_view(packet_record packet, route_view decided, int last_change);
            route_view view;
            view = new();
            view.self_coord = packet.view.self_coord;
            view.bias = decided.bias;
            view.adaptive = decided.adaptive;
            for (int d = 0; d < 3; d++) begin
                int address;
                bit known;
                address = partition_of(packet.route_header) * 16
                          + ((int'(decided.self_coord[4*d +: 4]) + minimal_offset(packet.route_header, view.self_coord, d)) & 15);
                view.entry[d] = state.logged_entry(d, address, last_change, known);
                view.entry_known[d] = known;
            end
            return view;
        endfunction

        // The header word as it leaves: deroute flag, hop count and the list moved up.
        function logic [255:0] header_out(expected_word entry, int route_port, route_view view);
            logic [255:0] value;
            value = entry.data;
            if (!entry.header)
                return value;
            if (entry.packet.listed)
                value[159:128] = moved_list(value[159:128]);
            else if (view != null)
                value[31:0] = leaving_header(view, value[31:0], route_port);
            if (route_port < FIRST_TERMINAL_PORT)
                value[28:26] = value[28:26] + 3'd1;
            return value;
        endfunction

        function bit fits_any(expected_word entry, logic [255:0] data, logic [3:0] count, bit tail, int route_port,
                              int request_cycle);
            route_view views [$];
            if (!entry.header || entry.packet.view == null)
                return fits(entry, data, count, tail, header_out(entry, route_port, null), entry.mask);
            candidate_views(entry.packet, request_cycle, views);
            foreach (views[index])
                if (fits(entry, data, count, tail, header_out(entry, route_port, views[index]), entry.mask))
                    return 1'b1;
            return 1'b0;
        endfunction

        function string describe(logic [255:0] data, logic [3:0] count, bit tail);
            return $sformatf("count %0d tail %0d flit0 %h flit1 %h flit2 %h flit3 %h flit4 %h", count, tail,
                             data[31:0], data[63:32], data[95:64], data[127:96], data[159:128]);
        endfunction

        function bit all_buffered(int vc, packet_record packet);
            if (packet.may_be_cut || packet.abandoned || packet.words_sent < packet.length)
                return 1'b0;
            for (int index = 0; index < expected[vc].size() && expected[vc][index].packet == packet; index++)
                if (expected[vc][index].arrival_cycle + buffered_margin > cycle)
                    return 1'b0;
            return 1'b1;
        endfunction

        // Drop the remaining entries of one packet, which a receive reset may have lost.
        function bit drop_lost(int vc, packet_record packet);
            while (expected[vc].size() > 0 && expected[vc][0].packet == packet) begin
                if (!expected[vc][0].maybe)
                    return 1'b0;
                void'(expected[vc].pop_front());
            end
            return 1'b1;
        endfunction

        // Port and output VC of a request against the packet that it started.
        function void check_request(request_record entry, packet_record packet);
            int wanted_vc;
            if (packet.listed && entry.port != list_entry(packet.route_list, 0))
                fail($sformatf("VC %0d: listed packet %0d requested port %0d, not the first entry %0d of its list", entry.vc,
                               packet.id, entry.port, list_entry(packet.route_list, 0)));
            wanted_vc = output_vc(packet.route_header, packet.vc, entry.port);
            if (entry.out_vc != wanted_vc)
                fail($sformatf("VC %0d: packet %0d to port %0d (hops %0d) requested output VC %0d, not %0d", entry.vc, packet.id,
                               entry.port, hops_of(packet.route_header), entry.out_vc, wanted_vc));
        endfunction

        // One word on the crossbar; out_vc is xbar_vc, and the oldest grant names the buffer VC.
        function void xbar(logic [255:0] data, logic [3:0] count, bit tail, int out_vc);
            bit closing;
            bit searching;
            int vc;
            expected_word entry;
            xbar_words++;
            closing = (count == 0 && tail && data == '0);
            if (!in_packet) begin
                if (grant_order.size() == 0) begin
                    fail($sformatf("word on output VC %0d leaves with no grant held", out_vc));
                    return;
                end
                current = grant_order.pop_front();
                vc = current.vc;
                if (out_vc != current.out_vc)
                    fail($sformatf("VC %0d: packet leaves on xbar_vc %0d, its request gave output VC %0d", vc, out_vc,
                                   current.out_vc));
                in_packet = 1'b1;
                current.started = 1'b1;
                searching = 1'b1;
                while (searching) begin
                    if (expected[vc].size() == 0) begin
                        fail($sformatf("header leaves on VC %0d with nothing buffered: %s", vc, describe(data, count, tail)));
                        finish_packet(null, tail);
                        return;
                    end
                    entry = expected[vc][0];
                    if (!entry.header) begin
                        fail($sformatf("VC %0d: the next buffered word is not a header", vc));
                        void'(expected[vc].pop_front());
                        finish_packet(null, tail);
                        return;
                    end
                    searching = 1'b0;
                    if (entry.maybe && !fits_any(entry, data, count, tail, current.port, current.cycle))
                        searching = drop_lost(vc, entry.packet);
                end
                current.packet = entry.packet;
                check_request(current, entry.packet);
                current_buffered = all_buffered(vc, entry.packet);
                if (last_tail_cycle >= 0 && cycle > last_tail_cycle + 1 && current.grant_cycle <= last_tail_cycle - 2
                    && entry.arrival_cycle + buffered_margin <= last_tail_cycle)
                    fail($sformatf("VC %0d: packet granted in advance in cycle %0d started %0d cycles after the tail before it",
                                   vc, current.grant_cycle, cycle - last_tail_cycle));
                if (last_tail_cycle >= 0 && ended_words[0] == 1 && ended_vc[0] != vc && ended_vc[1] == vc) begin
                    if (current.grant_cycle <= last_tail_cycle - 2 && entry.arrival_cycle + buffered_margin <= last_tail_cycle)
                        advance_after_single++;
                    if (current.grant_cycle == last_tail_cycle - 1 && current_buffered && entry.packet.length > 1)
                        late_after_single++;
                end
                last_word_cycle = cycle - 1;
                entry.packet.request_cycle = current.cycle;
                entry.packet.grant_cycle = current.grant_cycle;
                entry.packet.port = current.port;
                entry.packet.request_length = current.length;
                entry.packet.end_cycle = current.end_cycle;
                entry.packet.first_cycle = cycle;
                entry.packet.out_vc = out_vc;
                entry.packet.request_out_vc = current.out_vc;
                entry.packet.request_class = current.vc_class;
                entry.packet.out_header = data[31:0];
                entry.packet.out_list = data[159:128];
            end else begin
                vc = current.vc;
                if (out_vc != current.out_vc) begin
                    fail($sformatf("VC %0d: word on xbar_vc %0d inside a packet on output VC %0d", vc, out_vc, current.out_vc));
                    return;
                end
            end
            if (closing) begin
                packet_record packet;
                packet = current.packet;
                if (packet == null || !packet.may_be_cut || !drop_lost(vc, packet))
                    fail($sformatf("closing word on VC %0d where no receive reset cut the packet", vc));
                if (packet != null) begin
                    packet.cut = 1'b1;
                    packet.words_out++;
                    if (packet.closing_due && closing_waiting[vc] > 0)
                        closing_waiting[vc]--;
                end
                owed[vc]++;
                finish_packet(packet, 1'b1);
                return;
            end
            if (expected[vc].size() == 0 || expected[vc][0].packet != current.packet) begin
                if (current.packet != null && current.packet.may_be_cut)
                    fail($sformatf("VC %0d: packet %0d cut by a receive reset has no closing word", vc, current.packet.id));
                else
                    fail($sformatf("unexpected word on VC %0d: %s", vc, describe(data, count, tail)));
                finish_packet(current.packet, tail);
                return;
            end
            entry = expected[vc].pop_front();
            if (current_buffered && cycle > last_word_cycle + 1)
                fail($sformatf("VC %0d: packet %0d, buffered whole before it started, paused %0d cycles before word %0d", vc,
                               entry.packet.id, cycle - last_word_cycle - 1, entry.packet.words_out));
            last_word_cycle = cycle;
            if (!fits_any(entry, data, count, tail, current.port, current.cycle))
                fail($sformatf("VC %0d packet %0d word %0d differs:\n    seen     %s\n    expected %s", vc, entry.packet.id,
                               entry.packet.words_out, describe(data, count, tail),
                               describe(header_out(entry, current.port, entry.packet.view), entry.count, entry.tail)));
            entry.packet.words_out++;
            if (!entry.no_credit)
                owed[vc]++;
            if (tail)
                finish_packet(entry.packet, 1'b1);
        endfunction

        function void finish_packet(packet_record packet, bit tail);
            if (!tail)
                return;
            in_packet = 1'b0;
            last_tail_cycle = cycle;
            ended_vc[1] = ended_vc[0];
            ended_words[1] = ended_words[0];
            ended_vc[0] = (current != null) ? current.vc : -1;
            ended_words[0] = (packet != null) ? packet.words_out : 0;
            granted_open--;
            tails_done++;
            if (current != null) begin
                for (int index = requests[current.vc].size() - 1; index >= 0; index--)
                    if (requests[current.vc][index] == current)
                        requests[current.vc].delete(index);
                if (packet != null) begin
                    packet.tail_cycle = cycle;
                    if (current.length != 0 && current.length != packet.words_out)
                        fail($sformatf("VC %0d: request length %0d, but %0d words left", current.vc, current.length, packet.words_out));
                    if (current.length == 0 && current.end_cycle < 0)
                        fail($sformatf("VC %0d: tail left with no end notice for a request of length 0", current.vc));
                    else if (current.length == 0 && cycle - current.end_cycle < END_NOTICE_LEAD)
                        fail($sformatf("VC %0d: end notice only %0d cycles before the tail", current.vc, cycle - current.end_cycle));
                end
            end
            current = null;
        endfunction

        // CHECKS AT THE END
        function int outstanding_words();
            int total;
            total = 0;
            for (int v = 0; v < MAX_VCS; v++)
                foreach (expected[v][index])
                    if (!expected[v][index].maybe)
                        total++;
            return total;
        endfunction

        function int outstanding_on(int vc);
            int total;
            total = 0;
            foreach (expected[vc][index])
                if (!expected[vc][index].maybe)
                    total++;
            return total;
        endfunction

        // A closing word in the kept slot lets the VC hold one word more than R - 1.
        function int closing_room(int vc);
            foreach (expected[vc][index])
                if (expected[vc][index].packet.may_be_cut)
                    return 1;
            return (in_packet && current != null && current.vc == vc && current.packet != null && current.packet.may_be_cut) ? 1 : 0;
        endfunction

        function int outstanding_requests();
            int total;
            total = 0;
            for (int v = 0; v < MAX_VCS; v++)
                total += requests[v].size();
            return total;
        endfunction

        function void drained_check();
            for (int v = 0; v < MAX_VCS; v++) begin
                if (outstanding_on(v) > 0)
                    fail($sformatf("VC %0d: %0d buffered words never left", v, outstanding_on(v)));
                if (requests[v].size() != 0)
                    fail($sformatf("VC %0d: %0d requests never completed", v, requests[v].size()));
                if (valid_vc(v) && credits[v] != region - 1)
                    fail($sformatf("VC %0d: upstream holds %0d credits after the drain, not R - 1 = %0d", v, credits[v], region - 1));
                if (valid_vc(v) && !credits_uncertain && owed[v] != 0)
                    fail($sformatf("VC %0d: %0d credits owed after the drain", v, owed[v]));
            end
            if (in_packet)
                fail("a packet is still open on the crossbar after the drain");
        endfunction

        // Class that a packet reserves on one port: that of its output VC there.
        function int reservation_class(packet_record packet, int route_port);
            return output_vc(packet.route_header, packet.vc, route_port) % 4;
        endfunction

        // Whether more than fifteen reservations of one pair may have stood at once.
        function bit saturates(packet_record list [$]);
            foreach (list[first]) begin
                int count;
                count = 0;
                foreach (list[other])
                    if (list[other].epoch == list[first].epoch && list[other].send_cycle <= list[first].send_cycle
                        && list[other].grant_cycle + RELEASE_CYCLES >= list[first].send_cycle)
                        count++;
                if (count > 15)
                    return 1'b1;
            end
            return 1'b0;
        endfunction

        // Cost of one port for one packet, bounded over the cycles in which its decision can have been made.
        function void cost_bounds(packet_record packet, packet_record list [$], bit saturated, int pair,
                                  output int low, output int high);
            int level_low;
            int level_high;
            int reserved_low;
            int reserved_high;
            level_range(pair, packet.send_cycle - LEVEL_MARGIN, packet.request_cycle, level_low, level_high);
            reserved_low = 0;
            reserved_high = 0;
            foreach (list[index]) begin
                packet_record other;
                other = list[index];
                if (other != packet && other.epoch == packet.epoch) begin
                    if (other.request_cycle < packet.send_cycle && other.grant_cycle > packet.request_cycle)
                        reserved_low++;
                    if (other.send_cycle <= packet.request_cycle && other.grant_cycle + RELEASE_CYCLES >= packet.send_cycle)
                        reserved_high++;
                end
            end
            foreach (stranded[index])
                if (stranded[index].epoch == packet.epoch && reservation_class(stranded[index], pair / CLASSES) == pair % CLASSES
                    && stranded[index].send_cycle <= packet.request_cycle && stranded_ports[index][pair / CLASSES])
                    reserved_high++;
            if (saturated)
                reserved_low = 0;
            if (reserved_high > 15)
                reserved_high = 15;
            low = level_low + reserved_low;
            high = level_high + reserved_high;
            low = (low > 31) ? 31 : low;
            high = (high > 31) ? 31 : high;
        endfunction

        function void check_route(packet_record packet, ref packet_record by_pair [PAIRS][$], ref bit saturated [PAIRS]);
            int low [PORTS];
            int high [PORTS];
            bit known_bound [PORTS];
            route_view views [$];
            string fault;
            int vc_class;

            // Accepted with no VC for a network hop, so all its coordinates matched SELF then.
            if (no_network_vc(packet.route_header)) begin
                if (packet.port != FIRST_TERMINAL_PORT + terminal_of(packet.route_header)) begin
                    cycle = packet.request_cycle;
                    fail($sformatf("packet %0d (VC %0d, header %h) with hops %0d took port %0d, not its terminal port %0d",
                                   packet.id, packet.vc, packet.route_header, hops_of(packet.route_header), packet.port,
                                   FIRST_TERMINAL_PORT + terminal_of(packet.route_header)));
                end
                return;
            end
            vc_class = hops_of(packet.route_header) % 4;
            for (int p = 0; p < PORTS; p++)
                known_bound[p] = 1'b0;
            candidate_views(packet, packet.request_cycle, views);
            fault = "no view";
            foreach (views[which])
                if (fault != "" && views[which].adaptive
                    && !(views[which].entry_known[0] && views[which].entry_known[1] && views[which].entry_known[2])) begin
                    fault = "";
                end else if (fault != "") begin
                    choice.collect(views[which], packet.route_header);
                    for (int index = 0; index < choice.count; index++) begin
                        int pair;
                        int p;
                        p = choice.port[index];
                        pair = p * CLASSES + vc_class;
                        if (!known_bound[p])
                            cost_bounds(packet, by_pair[pair], saturated[pair], pair, low[p], high[p]);
                        known_bound[p] = 1'b1;
                    end
                    fault = choice.judge(views[which], packet.route_header, packet.port, low, high);
                end
            if (fault != "") begin
                cycle = packet.request_cycle;
                fail($sformatf("route of packet %0d (VC %0d, header %h, sent in cycle %0d): %s", packet.id, packet.vc,
                               packet.route_header, packet.send_cycle, fault));
            end
        endfunction

        // Packets routed but cleared by a core reset before their request was seen. Their
        // reservation stood until the reset, on any port that their header could take.
        function void find_stranded();
            hop_choice spare;
            spare = new();
            stranded.delete();
            stranded_ports.delete();
            foreach (packets[index]) begin
                packet_record packet;
                route_view views [$];
                logic [PORTS-1:0] possible;
                packet = packets[index];
                if (packet.port < 0 && packet.listed && !discarded_kind(packet.kind) && packet.words_out == 0) begin
                    possible = '0;
                    possible[list_entry(packet.route_list, 0)] = 1'b1;
                    stranded.push_back(packet);
                    stranded_ports.push_back(possible);
                end
                if (packet.port < 0 && packet.view != null && packet.words_out == 0) begin
                    possible = '0;
                    candidate_views(packet, NEVER, views);
                    foreach (views[which]) begin
                        spare.collect(views[which], packet.route_header);
                        if (spare.count == 0)
                            possible[45 + terminal_of(packet.route_header)] = 1'b1;
                        for (int candidate = 0; candidate < spare.count; candidate++)
                            possible[spare.port[candidate]] = 1'b1;
                        for (int d = 0; d < 3; d++)
                            if (views[which].adaptive && !views[which].entry_known[d] && !packet.route_header[17+d])
                                possible[15*d +: 15] = '1;
                    end
                    stranded.push_back(packet);
                    stranded_ports.push_back(possible);
                end
            end
        endfunction

        // Every routed packet against the hop-choice rules.
        function void route_check();
            packet_record by_pair [PAIRS][$];
            bit saturated [PAIRS];
            int checked;
            int skipped;
            checked = 0;
            skipped = 0;
            find_stranded();
            foreach (packets[index]) begin
                packet_record packet;
                packet = packets[index];
                if (packet.port >= 0 && (packet.view != null || packet.listed))
                    by_pair[packet.port * CLASSES + reservation_class(packet, packet.port)].push_back(packet);
            end
            for (int pair = 0; pair < PAIRS; pair++)
                saturated[pair] = saturates(by_pair[pair]);
            foreach (packets[index]) begin
                packet_record packet;
                packet = packets[index];
                if (packet.port >= 0 && packet.view != null) begin
                    if (packet.view.adaptive && !(packet.view.entry_known[0] && packet.view.entry_known[1]
                                                  && packet.view.entry_known[2]))
                        skipped++;
                    else
                        check_route(packet, by_pair, saturated);
                    checked++;
                end
            end
            $display("NOTE: %0d routes checked against the hop-choice rules", checked - skipped);
            if (skipped > 0)
                $display("NOTE: %0d routes not checked, since a route table entry they use was never written", skipped);
        endfunction
    endclass

endpackage
