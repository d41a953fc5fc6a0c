// ============================================================================
// tb_bank_seq.cpp  Sequencer swaps against the model
// ============================================================================
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vstream_seq.h"
#include "dpmodel.h"
#include "verilated.h"

namespace {

using Word = std::array<std::array<uint16_t, 4>, 4>;

struct Options {
    std::string bank_b = "tests/cases/link/bank_swap.tbl";
    std::string bank_b_words;
    unsigned seed = 1;
    unsigned swaps = 4;
    bool resume = false;
    unsigned resume_line = 0, resume_slot = 0;
    uint64_t resume_frame = 7;
};

bool parse_options(int argc, char **argv, Options &o)
{
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string arg = argv[i];
        if (arg == "--bank-b")
            o.bank_b = argv[i + 1];
        else if (arg == "--bank-b-words")
            o.bank_b_words = argv[i + 1];
        else if (arg == "--seed")
            o.seed = static_cast<unsigned>(std::atoi(argv[i + 1]));
        else if (arg == "--swaps")
            o.swaps = static_cast<unsigned>(std::atoi(argv[i + 1]));
        else if (arg == "--resume") {
            o.resume = std::sscanf(argv[i + 1], "%u,%u", &o.resume_line, &o.resume_slot) == 2;
            if (!o.resume)
                return false;
        } else
            return false;
    }
    return (argc % 2) == 1 && !o.bank_b_words.empty();
}

uint16_t head_symbol(const Vstream_seq &top, unsigned w, unsigned lane, unsigned t)
{
    unsigned low = 10 * (16 * w + 4 * lane + t);
    unsigned value = 0;
    for (unsigned i = 0; i < 10; ++i)
        value |= ((top.head[(low + i) / 32] >> ((low + i) % 32)) & 1u) << i;
    uint16_t symbol = static_cast<uint16_t>((value >> 1) & 0xFF);
    if (value & 1)
        symbol |= dpm::STREAM_PIXEL;
    if (value & 0x200)
        symbol |= dpm::STREAM_K;
    return symbol;
}

struct Report {
    uint64_t frame, taken_words;
};

// ============================================================================
// Resume with a swap pending
// ============================================================================
// Bank 1 holds B and is active, and a swap to bank 0 (A) is pending while
// the core is in reset. The core resumes in 8b/10b mode at the given place
// of frame resume_frame of a stream that has run on B since frame 0. B must
// build the rest of that frame, and A every frame from the next frame start,
// where the swap is reported.
int run_resume(const Options &o, const dpm::Tables &a, const dpm::Tables &b, const std::vector<uint32_t> &words)
{
    if (o.resume_line >= b.v_total || o.resume_slot >= b.line_syms || o.resume_slot % 4) {
        std::printf("FAIL resume place outside bank B\n");
        return 1;
    }
    Vstream_seq top;
    top.uhbr = 0;
    top.rst_core_n = 0;
    top.eval();

    auto tick = [&top]() {
        top.clk_core = 1;
        top.eval();
        top.clk_core = 0;
        top.eval();
    };
    for (unsigned address = 0; address < words.size(); ++address) {
        top.table_write = 1;
        top.table_write_bank = 1;
        top.table_write_address = address & 0x3FF;
        top.table_write_data = words[address];
        top.clk_eth_tx = 1;
        top.eval();
        top.clk_eth_tx = 0;
        top.eval();
    }
    top.table_write = 0;

    dpm::StreamState place;
    place.frame = o.resume_frame;
    place.line = o.resume_line;
    place.slot = o.resume_slot;
    place.blanking_starts = o.resume_frame * b.v_total + o.resume_line;

    top.bank_load = 1;
    top.bank_load_pending = 1;
    top.resume = 1;
    top.resume_frame = static_cast<uint32_t>(o.resume_frame);
    top.resume_line = o.resume_line;
    top.resume_slot = o.resume_slot;
    top.resume_bs_count = place.blanking_starts % 512;
    top.resume_pattern = static_cast<uint16_t>(o.resume_line * b.ystep);
    top.run_next = 0;
    top.stall_next = 0;
    for (unsigned i = 0; i < 4; ++i)
        tick();
    top.rst_core_n = 1;

    // The skip to the resume slot ends long before the lanes take. From the
    // clock after run_next rises, head[0] is taken in every clock.
    const unsigned wait = 400, clocks = 6000;
    std::vector<Word> taken;
    std::vector<Report> reports;
    for (unsigned clock = 0; clock < clocks; ++clock) {
        top.run_next = clock >= wait;
        tick();
        if (top.bank_swap_taken)
            reports.push_back({top.bank_swap_frame, taken.size()});
        if (clock < wait)
            continue;
        Word word;
        for (unsigned lane = 0; lane < 4; ++lane)
            for (unsigned t = 0; t < 4; ++t)
                word[lane][t] = head_symbol(top, 0, lane, t);
        taken.push_back(word);
    }

    dpm::StreamAssembly assembly(b);
    assembly.advance();
    assembly.restore(place);
    assembly.swap(a);
    uint64_t mismatches = 0, swap_word = 0;
    bool swapped = false;
    for (size_t i = 0; i < taken.size(); ++i) {
        if (!swapped && !assembly.swap_pending()) {
            swapped = true;
            swap_word = i;
        }
        bool bad = false;
        for (unsigned lane = 0; lane < 4; ++lane)
            for (unsigned t = 0; t < 4; ++t)
                bad |= taken[i][lane][t] != assembly.symbol(lane, t);
        if (bad && ++mismatches <= 8)
            std::printf("ERROR word %zu (frame %llu line %u slot %u, %s) differs from the model\n", i,
                        (unsigned long long)assembly.state().frame, assembly.state().line, assembly.state().slot,
                        assembly.swap_pending() ? "B" : "A");
        assembly.advance();
    }

    bool reported = reports.size() == 1 && reports[0].frame == o.resume_frame + 1 && swapped &&
                    reports[0].taken_words == swap_word + 1;
    if (!reported)
        std::printf("ERROR %zu swap reports, frame %llu after word %llu, where frame %llu starts at word %llu\n",
                    reports.size(), reports.empty() ? 0ull : (unsigned long long)reports[0].frame,
                    reports.empty() ? 0ull : (unsigned long long)reports[0].taken_words,
                    (unsigned long long)(o.resume_frame + 1), (unsigned long long)swap_word);
    std::printf("stream_seq resume at frame %llu line %u slot %u with a swap pending: %zu words, bank A from "
                "word %llu, %llu mismatches\n",
                (unsigned long long)o.resume_frame, o.resume_line, o.resume_slot, taken.size(),
                (unsigned long long)swap_word, (unsigned long long)mismatches);
    bool pass = taken.size() > 5000 && swapped && mismatches == 0 && reported && !Verilated::gotError();
    std::printf("%s\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
}

}  // namespace

// ============================================================================
// Run
// ============================================================================
int main(int argc, char **argv)
{
    Options o;
    if (!parse_options(argc, argv, o)) {
        std::fprintf(stderr, "usage: tb_bank_seq --bank-b-words FILE [--bank-b TBL] [--seed N] [--swaps N] "
                             "[--resume LINE,SLOT]\n");
        return 2;
    }
    Verilated::commandArgs(argc, argv);

    dpm::Tables a, b;
    std::string error;
    if (!dpm::load_tables("rtl/tables/default.tbl", a, &error) || !dpm::load_tables(o.bank_b, b, &error)) {
        std::printf("FAIL tables: %s\n", error.c_str());
        return 1;
    }
    std::vector<uint32_t> words;
    {
        std::ifstream file(o.bank_b_words);
        std::string line;
        while (std::getline(file, line))
            if (!line.empty())
                words.push_back(static_cast<uint32_t>(std::stoul(line, nullptr, 16)));
    }
    if (words.size() != 1024) {
        std::printf("FAIL host image must hold 1024 words\n");
        return 1;
    }
    if (o.resume)
        return run_resume(o, a, b, words);

    Vstream_seq top;
    std::mt19937 random(o.seed);
    top.uhbr = 1;
    top.rst_core_n = 0;
    top.eval();

    // One write in clk_eth_tx after every core clock, which is slower than
    // clk_eth_tx but enough to load a bank in 1,024 clocks
    auto tick = [&top]() {
        top.clk_core = 1;
        top.eval();
        top.clk_core = 0;
        top.eval();
    };
    auto eth_write = [&top](unsigned bank, unsigned address, uint32_t data) {
        top.table_write = 1;
        top.table_write_bank = bank & 1;
        top.table_write_address = address & 0x3FF;
        top.table_write_data = data;
        top.clk_eth_tx = 1;
        top.eval();
        top.clk_eth_tx = 0;
        top.table_write = 0;
        top.eval();
    };
    for (unsigned i = 0; i < 3; ++i)
        tick();
    top.rst_core_n = 1;

    // Bank 1 is loaded with B while bank 0 streams A, then the swaps go back
    // and forth, each after the one before has settled and a random wait
    enum Host { LOAD, WAIT, REQUEST, TAKEN };
    Host host = LOAD;
    const std::array<const dpm::Tables *, 2> bank = {&a, &b};
    std::vector<const dpm::Tables *> swap_tables;
    std::vector<Report> reports;
    std::vector<Word> taken;
    uint64_t settle_from = 0, wait_until = 0;
    unsigned settle_errors = 0, settles = 0, active = 0, write_index = 0, requested = 0;
    bool run = false, step = true;
    unsigned fill = 0, take = 0;
    uint64_t stream_steps = 0;
    const uint64_t start = 100, clocks = 40000;

    for (uint64_t clock = 0; clock < clocks; ++clock) {
        top.bank_swap = 0;
        if (host == LOAD && clock > start) {
            eth_write(1, write_index, words[write_index]);
            if (++write_index == 1024) {
                host = WAIT;
                wait_until = clock + random() % 300;
            }
        } else if (host == WAIT && clock >= wait_until && requested < o.swaps) {
            top.bank_swap = 1;
            ++requested;
            host = REQUEST;
        }

        bool streaming = clock >= start;
        top.uhbr_run = run;
        top.uhbr_take = take;
        top.eval();

        for (unsigned w = 0; w < take; ++w) {
            Word word;
            for (unsigned lane = 0; lane < 4; ++lane)
                for (unsigned t = 0; t < 4; ++t)
                    word[lane][t] = head_symbol(top, w, lane, t);
            taken.push_back(word);
        }

        // The builder's step pattern, with a take left out now and then
        bool next_run = run;
        unsigned next_take = 0;
        if (step) {
            next_run = streaming;
            if (streaming) {
                next_take = stream_steps % (12 * 16) == 0 ? 1 : 2;
                if (random() % 7 == 0)
                    next_take = 0;
                ++stream_steps;
            }
        }
        fill = fill + (step ? 33 : 0) - 20;
        step = fill < 20;
        top.uhbr_take_next = next_take;
        tick();
        run = next_run;
        take = next_take;

        if (top.bank_swap_taken) {
            active ^= 1;
            reports.push_back({top.bank_swap_frame, taken.size()});
            swap_tables.push_back(bank[active]);
            settle_from = taken.size();
            if (host != REQUEST)
                std::printf("ERROR swap reported without a request\n");
            host = TAKEN;
        }
        if (top.bank_settled) {
            ++settles;
            uint64_t count = taken.size() - settle_from;
            if (host != TAKEN || count < 190 || count > 196) {
                ++settle_errors;
                std::printf("ERROR settled %llu words after the swap report\n", (unsigned long long)count);
            }
            host = WAIT;
            wait_until = clock + random() % 300;
        }
    }

    // The model takes each swap at its reported frame
    dpm::StreamAssembly assembly(a);
    size_t next = 0;
    uint64_t mismatches = 0;
    for (size_t i = 0; i < taken.size(); ++i) {
        if (next < reports.size() && !assembly.swap_pending() && assembly.state().frame + 1 == reports[next].frame) {
            assembly.swap(*swap_tables[next]);
            ++next;
        }
        bool bad = false;
        for (unsigned lane = 0; lane < 4; ++lane)
            for (unsigned t = 0; t < 4; ++t)
                bad |= taken[i][lane][t] != assembly.symbol(lane, t);
        if (bad && ++mismatches <= 8)
            std::printf("ERROR word %zu (frame %llu) differs from the model\n", i,
                        (unsigned long long)assembly.state().frame);
        assembly.advance();
    }

    std::printf("stream_seq swaps in 128b/132b takes: %zu words, %zu swaps at frames", taken.size(), reports.size());
    for (const Report &r : reports)
        std::printf(" %llu", (unsigned long long)r.frame);
    std::printf(", %u settled, %llu mismatches, %u settle errors\n", settles, (unsigned long long)mismatches,
                settle_errors);
    bool pass = taken.size() > 20000 && reports.size() == o.swaps && next == reports.size() && settles == o.swaps &&
                mismatches == 0 && settle_errors == 0 && !Verilated::gotError();
    std::printf("%s\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
}
