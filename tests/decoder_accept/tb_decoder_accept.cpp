// ============================================================================
// tb_decoder_accept.cpp : acceptance testbench of the UCI decoder
// ============================================================================

#include <cinttypes>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vpucch_decoder.h"
#include "verilated.h"

// ============================================================================
// Clocks and limits
// ============================================================================

static const uint64_t DEC_PERIOD_PS   = 16276;
static const uint64_t CORE_PERIOD_PS  = 21700;
static const uint64_t CORE_OFFSET_PS  = 3100;
static const uint32_t CYCLE_FIELD_MAX = 0xFFFF;

// ============================================================================
// Records, expectations and the command script
// ============================================================================

struct Record {
    int                   tag;
    std::vector<uint64_t> words;
};

struct Expect {
    bool                  result   = false;
    bool                  by_model = false;
    std::vector<uint32_t> words;
};

struct Pending {
    int      tag;
    uint64_t taken;
};

struct Command {
    std::string           name;
    std::string           word;
    std::vector<uint64_t> args;
    Record                record;
};

static std::vector<Command> commands;
static std::vector<Expect>  expects;

static void script_error(int line, const std::string& text) {
    std::fprintf(stderr, "script line %d: %s\n", line, text.c_str());
    std::exit(2);
}

static void read_script(const char* path) {
    std::ifstream input(path);
    if (!input) {
        std::fprintf(stderr, "cannot open script %s\n", path);
        std::exit(2);
    }
    std::string line;
    int number = 0;
    while (std::getline(input, line)) {
        number++;
        std::istringstream fields(line);
        std::string name;
        if (!(fields >> name) || name[0] == '#') continue;

        Command command;
        command.name = name;
        if (name == "record") {
            int count = 0;
            if (!(fields >> command.record.tag >> count)) script_error(number, "bad record");
            for (int i = 0; i < count; i++) {
                std::string word;
                if (!(fields >> word)) script_error(number, "short record");
                command.record.words.push_back(std::stoull(word, nullptr, 16));
            }
            commands.push_back(command);
        } else if (name == "expect") {
            int tag = 0;
            std::string mode;
            if (!(fields >> tag >> mode)) script_error(number, "bad expect");
            if (tag < 0) script_error(number, "negative tag");
            if ((int)expects.size() <= tag) expects.resize(tag + 1);
            Expect& expect = expects[tag];
            expect.result = mode != "none";
            expect.by_model = mode == "model";
            if (expect.result && mode != "measured" && !expect.by_model)
                script_error(number, "expect mode is none, model or measured");
            std::string word;
            while (fields >> word) expect.words.push_back(std::stoul(word, nullptr, 16));
        } else {
            if (name == "until" && !(fields >> command.word)) script_error(number, "bad until");
            std::string value;
            while (fields >> value) command.args.push_back(std::stoull(value, nullptr, 0));
            commands.push_back(command);
        }
    }
}

// ============================================================================
// Bench state
// ============================================================================

static std::unique_ptr<VerilatedContext> context;
static std::unique_ptr<Vpucch_decoder>   dut;
static FILE*                             log_file = nullptr;
static std::mt19937_64                   random_source(1);

static uint64_t now_ps        = 0;
static uint64_t dec_cycle     = 0;
static uint64_t next_dec      = DEC_PERIOD_PS / 2;
static bool     dec_high      = false;
static uint64_t next_core     = CORE_OFFSET_PS;
static bool     core_high     = false;
static int      errors        = 0;
static int      results       = 0;
static uint64_t words_taken   = 0;
static uint64_t words_sent    = 0;
static uint64_t drain_limit   = 4000000;
static int      gap_percent   = 0;
static int      stall_percent = 0;

// record stream
static std::deque<Record>  send_queue;
static size_t              send_index = 0;
static std::deque<Pending> pending;

// result stream
static std::vector<uint32_t> result_words;
static uint64_t              result_first_valid = 0;
static bool                  result_seen_valid  = false;
static bool                  hold_check         = false;
static uint32_t              held_data          = 0;
static bool                  held_last          = false;

// reset
static bool     in_reset          = false;
static uint64_t reset_release     = 0;
static bool     check_after_reset = false;

// flush of the handoff crossing
static bool     in_flush      = false;
static uint64_t flush_release = 0;
static int      after_flush   = 0;
static int      flush_edges   = 0;

// table port
struct TableWrite {
    uint32_t id, addr, data;
};
static std::deque<TableWrite> table_queue;

static void fail(const char* format, ...) __attribute__((format(printf, 1, 2)));
static void fail(const char* format, ...) {
    char text[512];
    va_list list;
    va_start(list, format);
    std::vsnprintf(text, sizeof text, format, list);
    va_end(list);
    std::fprintf(log_file, "error cycle %" PRIu64 " %s\n", dec_cycle, text);
    if (errors < 20) std::fprintf(stderr, "error cycle %" PRIu64 " %s\n", dec_cycle, text);
    errors++;
}

static bool chance(int percent) {
    return percent > 0 && (int)(random_source() % 100) < percent;
}

// ============================================================================
// Result check
// ============================================================================

static void finish_result() {
    if (pending.empty()) {
        fail("result with no record outstanding");
        result_words.clear();
        return;
    }
    Pending head = pending.front();
    pending.pop_front();
    results++;

    uint64_t measured = result_first_valid - head.taken;
    std::fprintf(log_file, "result %d taken %" PRIu64 " first %" PRIu64 " last %" PRIu64,
                 head.tag, head.taken, result_first_valid, dec_cycle);
    for (uint32_t word : result_words) std::fprintf(log_file, " %08x", word);
    std::fprintf(log_file, "\n");

    const Expect& expect = expects[head.tag];

    // cycle field against the bench's own count
    uint32_t field = result_words.size() > 1 ? result_words[1] >> 16 : 0;
    uint32_t counted = measured > CYCLE_FIELD_MAX ? CYCLE_FIELD_MAX : (uint32_t)measured;
    if (field != counted)
        fail("record %d decode cycles %u, counted %u", head.tag, field, counted);

    std::vector<uint32_t> wanted = expect.words;
    if (!expect.by_model && wanted.size() > 1)
        wanted[1] = (wanted[1] & 0xFFFF) | (counted << 16);
    if (result_words.size() != wanted.size())
        fail("record %d result of %zu words, expected %zu", head.tag, result_words.size(),
             wanted.size());
    for (size_t i = 0; i < result_words.size() && i < wanted.size(); i++)
        if (result_words[i] != wanted[i])
            fail("record %d word %zu is %08x, expected %08x", head.tag, i, result_words[i],
                 wanted[i]);
    result_words.clear();
}

// ============================================================================
// One dec_clk rising edge
// ============================================================================

static void sample_and_clock() {
    bool rec_take = dut->rec_valid && dut->rec_ready;
    bool res_take = dut->res_valid && dut->res_ready;

    // ports closed in reset and in the first cycle after it
    if (in_reset || check_after_reset) {
        if (dut->rec_ready) fail("rec_ready high %s", in_reset ? "in reset" : "after reset");
        if (dut->res_valid) fail("res_valid high %s", in_reset ? "in reset" : "after reset");
        rec_take = false;
        res_take = false;
        check_after_reset = false;
    }

    // rec_ready low once the two-register flush synchronizer is set, and for two
    // cycles after the flush falls
    if (in_flush && ++flush_edges > 2 && dut->rec_ready)
        fail("rec_ready high %d cycles into the flush", flush_edges);
    if (after_flush > 0) {
        if (dut->rec_ready) fail("rec_ready high %d cycles after the flush", 3 - after_flush);
        after_flush--;
    }

    // a stalled result word stays put
    if (hold_check) {
        if (!dut->res_valid)
            fail("res_valid dropped before the word was taken");
        else if (dut->res_data != held_data || (bool)dut->res_last != held_last)
            fail("result word changed while stalled");
    }
    hold_check = dut->res_valid && !dut->res_ready && !in_reset;
    held_data = dut->res_data;
    held_last = dut->res_last;

    if (dut->res_valid && !in_reset && result_words.empty() && !result_seen_valid) {
        result_seen_valid = true;
        result_first_valid = dec_cycle;
    }

    // record word taken
    if (rec_take) {
        if (send_queue.empty()) {
            fail("rec_valid with nothing to send");
        } else {
            Record& record = send_queue.front();
            if (send_index == 0) {
                pending.push_back({record.tag, dec_cycle});
                std::fprintf(log_file, "accept %d %" PRIu64 "\n", record.tag, dec_cycle);
                if (record.tag >= (int)expects.size() || !expects[record.tag].result)
                    pending.pop_back();
            }
            send_index++;
            words_taken++;
            if (send_index == record.words.size()) {
                send_queue.pop_front();
                send_index = 0;
            }
        }
    }

    // result word taken
    if (res_take) {
        if (!result_seen_valid) {
            result_seen_valid = true;
            result_first_valid = dec_cycle;
        }
        result_words.push_back(dut->res_data);
        words_sent++;
        if (dut->res_last) {
            finish_result();
            result_seen_valid = false;
        }
    }

    dut->dec_clk = 1;
    dut->eval();
    dec_cycle++;

    // reset release, with the first access in the same cycle
    if (in_reset && dec_cycle >= reset_release) {
        in_reset = false;
        check_after_reset = true;
        dut->dec_rst_n = 1;
    }

    if (in_flush && dec_cycle >= flush_release) {
        in_flush = false;
        after_flush = 2;
        dut->rec_flush = 0;
        std::fprintf(log_file, "unflush %" PRIu64 "\n", dec_cycle);
    }

    // next record word, held until taken
    bool closed = in_reset || check_after_reset;
    bool holding = dut->rec_valid && !rec_take && !send_queue.empty();
    bool offer = closed || after_flush > 0;
    bool present = holding || (!send_queue.empty() && (offer || !chance(gap_percent)));
    if (in_flush) present = false;
    if (present) {
        Record& record = send_queue.front();
        dut->rec_valid = 1;
        dut->rec_data = record.words[send_index];
        dut->rec_last = send_index + 1 == record.words.size();
    } else {
        dut->rec_valid = 0;
        dut->rec_data = 0;
        dut->rec_last = 0;
    }

    dut->res_ready = closed ? 1 : !chance(stall_percent);
    dut->eval();
}

// ============================================================================
// Table port on core_clk
// ============================================================================

static void core_edge() {
    dut->core_clk = 1;
    dut->eval();
    if (!table_queue.empty()) {
        TableWrite write = table_queue.front();
        table_queue.pop_front();
        dut->tbl_we = 1;
        dut->tbl_id = write.id;
        dut->tbl_addr = write.addr;
        dut->tbl_data = write.data;
    } else {
        dut->tbl_we = 0;
    }
    dut->eval();
}

// ============================================================================
// Time steps
// ============================================================================

static void step() {
    if (next_core < next_dec) {
        now_ps = next_core;
        next_core += CORE_PERIOD_PS / 2;
        core_high = !core_high;
        if (core_high) {
            core_edge();
        } else {
            dut->core_clk = 0;
            dut->eval();
        }
        return;
    }
    now_ps = next_dec;
    next_dec += DEC_PERIOD_PS / 2;
    dec_high = !dec_high;
    context->time(now_ps);
    if (dec_high) {
        sample_and_clock();
    } else {
        dut->dec_clk = 0;
        dut->eval();
    }
}

static void run_cycles(uint64_t count) {
    uint64_t end = dec_cycle + count;
    while (dec_cycle < end) step();
}

static void drain() {
    uint64_t start = dec_cycle;
    while (!send_queue.empty() || !pending.empty() || !table_queue.empty() || in_reset ||
           in_flush) {
        step();
        if (dec_cycle - start > drain_limit) {
            fail("no progress: %zu records to send, %zu results outstanding", send_queue.size(),
                 pending.size());
            return;
        }
    }
    run_cycles(8);
}

static void run_until(const std::string& what, uint64_t count) {
    uint64_t start = dec_cycle;
    uint64_t* counter = what == "taken" ? &words_taken : &words_sent;
    if (what != "taken" && what != "sent") {
        fail("until takes 'taken' or 'sent', not %s", what.c_str());
        return;
    }
    uint64_t target = *counter + count;
    while (*counter < target) {
        step();
        if (dec_cycle - start > drain_limit) {
            fail("until %s %" PRIu64 " never reached", what.c_str(), count);
            return;
        }
    }
}

// Reset is asserted between edges, as an asynchronous reset arrives.
static void reset(uint64_t length) {
    while (dec_high) step();
    dut->dec_rst_n = 0;
    dut->eval();
    in_reset = true;
    reset_release = dec_cycle + length;
    std::fprintf(log_file, "reset %" PRIu64 " for %" PRIu64 "\n", dec_cycle, length);

    for (const Pending& lost : pending) std::fprintf(log_file, "lost %d\n", lost.tag);
    pending.clear();
    if (!result_words.empty()) std::fprintf(log_file, "partial %zu\n", result_words.size());
    result_words.clear();
    result_seen_valid = false;
    hold_check = false;
    if (send_index > 0) {
        std::fprintf(log_file, "cut %d\n", send_queue.front().tag);
        send_queue.pop_front();
        send_index = 0;
    }
    while (in_reset) step();
}

// The buffer in front is in reset while rec_flush is high, so it offers no word, and the
// record it was sending is void.
static void flush(uint64_t length) {
    while (dec_high) step();
    dut->rec_flush = 1;
    dut->rec_valid = 0;
    dut->eval();
    in_flush = true;
    flush_edges = 0;
    flush_release = dec_cycle + length;
    std::fprintf(log_file, "flush %" PRIu64 " for %" PRIu64 "\n", dec_cycle, length);

    if (send_index > 0) {
        int tag = send_queue.front().tag;
        std::fprintf(log_file, "cut %d\n", tag);
        for (auto it = pending.begin(); it != pending.end(); ++it)
            if (it->tag == tag) {
                pending.erase(it);
                break;
            }
        send_queue.pop_front();
        send_index = 0;
    }
    while (in_flush) step();
}

// ============================================================================
// Main
// ============================================================================

int main(int argc, char** argv) {
    context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    const char* script = nullptr;
    const char* log_path = nullptr;
    const char* coverage_path = nullptr;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg.rfind("+script=", 0) == 0) script = argv[i] + 8;
        if (arg.rfind("+log=", 0) == 0) log_path = argv[i] + 5;
        if (arg.rfind("+coverage=", 0) == 0) coverage_path = argv[i] + 10;
    }
    if (!script || !log_path) {
        std::fprintf(stderr, "usage: tb +script=FILE +log=FILE [+coverage=FILE]\n");
        return 2;
    }
    read_script(script);
    log_file = std::fopen(log_path, "w");
    if (!log_file) return 2;

    dut = std::make_unique<Vpucch_decoder>(context.get());
    dut->dec_clk = 0;
    dut->core_clk = 0;
    dut->dec_rst_n = 1;
    dut->rec_flush = 0;
    dut->rec_valid = 0;
    dut->res_ready = 1;
    dut->tbl_we = 0;
    dut->eval();

    // power-up reset, as a falling edge so the asynchronous clear runs
    dut->dec_rst_n = 0;
    dut->eval();
    in_reset = true;
    reset_release = 4;
    while (in_reset) step();

    for (Command& command : commands) {
        const std::string& name = command.name;
        if (name == "seed") {
            random_source.seed(command.args.at(0));
        } else if (name == "limit") {
            drain_limit = command.args.at(0);
        } else if (name == "gaps") {
            gap_percent = (int)command.args.at(0);
        } else if (name == "stall") {
            stall_percent = (int)command.args.at(0);
        } else if (name == "table") {
            table_queue.push_back({(uint32_t)command.args.at(0), (uint32_t)command.args.at(1),
                                   (uint32_t)command.args.at(2)});
        } else if (name == "record") {
            send_queue.push_back(command.record);
        } else if (name == "wait") {
            run_cycles(command.args.at(0));
        } else if (name == "drain") {
            drain();
        } else if (name == "until") {
            run_until(command.word, command.args.at(0));
        } else if (name == "reset") {
            reset(command.args.at(0));
        } else if (name == "flush") {
            flush(command.args.at(0));
        } else {
            fail("unknown command %s", name.c_str());
        }
    }
    drain();
    run_cycles(2000);
    if (!result_words.empty() || result_seen_valid) fail("result left unfinished at the end");

    std::fprintf(log_file, "done errors %d results %d cycles %" PRIu64 "\n", errors, results,
                 dec_cycle);
    std::fclose(log_file);
    dut->final();
    if (coverage_path) context->coveragep()->write(coverage_path);
    return errors ? 1 : 0;
}
