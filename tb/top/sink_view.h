// ============================================================================
// sink_view.h  Lane decoder and fault check as a sink sees it
// ============================================================================
#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "dpmodel.h"
#include "stream_ref.h"

namespace tb {

struct SinkPhase {
    dpm::Phase kind;     // ALIGN carries TPS1 codes behind the alignment word
    uint64_t cycles;     // ignored for the final STREAM phase
};

struct SinkFault {
    unsigned lane = 0;
    uint64_t position = 0;   // lane position, or symbol index for training
    unsigned point = 0;      // dpm::Point
    uint16_t mask = 0;
    bool optional = false;   // the slot may also show nothing
};

struct SinkSetup {
    bool fec = false;
    bool resumed = false;                    // the stream restarts at a checkpoint
    uint64_t origin = 0;                     // lane position of the first stream slot
    std::vector<SinkPhase> phases;
    std::vector<SinkFault> faults;           // absolute lane positions
    std::vector<dpm::TrainEvent> train;
};

// Anomaly classes of one slot
enum : unsigned {
    kCodeError     = 1,
    kDisparity     = 2,
    kSymbol        = 4,
    kCorrected     = 8,
    kUncorrectable = 16,
};

struct LaneCounts {
    uint64_t symbols = 0;          // codes examined
    uint64_t stream_symbols = 0;   // of which stream symbols
    uint64_t code_errors = 0;
    uint64_t disparity_errors = 0;
    uint64_t symbol_changes = 0;
    uint64_t errors = 0;           // slots with a code, disparity or symbol error
    uint64_t corrected = 0;
    uint64_t uncorrectable = 0;
    uint64_t scrambler_resets = 0;
    uint64_t faults_seen = 0;      // scheduled faults that showed as placed
    uint64_t faults_quiet = 0;     // scheduled faults with nothing to change
    uint64_t faults_skipped = 0;   // optional faults that did not show
    uint64_t failures = 0;
};

class SinkView {
public:
    SinkView(const dpm::Tables &tables, const SinkSetup &setup);

    // Next code of a lane, by its unskewed symbol index from the first
    // ALIGN slot. Indices of a lane must follow each other.
    void push(unsigned lane, uint64_t index, uint16_t code);

    // Table set from the start of a later frame on, as the core took a swap
    void swap_tables(uint64_t frame, const dpm::Tables &tables) { reference_.swap(frame, tables); }

    // Unskewed symbol index at which the stream starts
    uint64_t stream_start() const { return stream_start_; }

    // A fault placed after the sink view was built, ahead of its slot
    void add_fault(const SinkFault &fault) { stream_faults_[fault.lane][fault.position] = fault; }

    // Faults from a lane position on, in place of those placed so far
    void replace_faults(uint64_t from, const std::vector<SinkFault> &faults);

    const LaneCounts &counts(unsigned lane) const { return lanes_[lane].counts; }
    uint64_t failures() const;
    std::string summary() const;
    const std::vector<std::string> &messages() const { return messages_; }

private:
    struct Expect {
        bool k = false;
        uint8_t byte = 0;
        bool pixel = false;
        bool scrambled = false;
    };

    struct Lane {
        bool started = false;
        uint64_t next = 0;
        bool rd = false;
        uint16_t lfsr = 0xFFFF;
        bool forced_sr = false;     // the first BS of a resumed stream is sent as SR
        std::vector<uint16_t> block;
        LaneCounts counts;
    };

    void training_symbol(unsigned lane, uint64_t index, uint16_t code);
    void stream_slot(unsigned lane, uint64_t position, uint16_t raw, uint16_t code,
                     bool corrected);
    void fec_block(unsigned lane, uint64_t first);
    void check_parity_slot(unsigned lane, uint64_t position, uint16_t raw, uint16_t code,
                           bool corrected);
    void examine(unsigned lane, const std::string &where, uint16_t raw, uint16_t code,
                 bool corrected, const Expect &expect, const SinkFault *fault);
    void fail(unsigned lane, const std::string &text);
    const SinkFault *fault_at(const std::map<uint64_t, SinkFault> &faults, uint64_t key) const;

    SinkSetup setup_;
    StreamReference reference_;
    uint64_t stream_start_ = 0;
    std::vector<std::pair<uint64_t, SinkPhase>> phase_starts_;   // symbol index, phase
    std::map<uint64_t, SinkFault> stream_faults_[4];
    std::map<uint64_t, SinkFault> training_faults_[4];
    Lane lanes_[4];
    std::vector<std::string> messages_;
};

// Scrambler step of eight key bits, key bit i to D[i]
uint8_t scrambler_key(uint16_t &lfsr);

}  // namespace tb
