// ============================================================================
// sink_view.cpp  Lane decoder and fault check as a sink sees it
// ============================================================================
#include "sink_view.h"

#include <cstdio>
#include <sstream>

#include "line_code.h"
#include "rs_codec.h"

namespace tb {

namespace {

constexpr unsigned kBlock = 512;
constexpr unsigned kMessageSlots = 500;
constexpr unsigned kMaxMessages = 40;

const uint16_t kMarker[4] = {0x27C, 0x183, 0x27C, 0x183};   // K28.1-, K28.1+, K28.1-, K28.1+

const char *point_name(unsigned point)
{
    static const char *const names[] = {"stream", "scrambler", "FEC", "wire", "training"};
    return point < 5 ? names[point] : "?";
}

std::string classes_text(unsigned classes)
{
    if (!classes)
        return "none";
    std::string text;
    auto add = [&](unsigned bit, const char *name) {
        if (classes & bit)
            text += (text.empty() ? "" : "+") + std::string(name);
    };
    add(kCodeError, "code-error");
    add(kDisparity, "disparity-error");
    add(kSymbol, "changed-symbol");
    add(kCorrected, "fec-corrected");
    add(kUncorrectable, "fec-uncorrectable");
    return text;
}

std::string symbol_text(bool k, uint8_t byte)
{
    char text[16];
    std::snprintf(text, sizeof text, "%s%02X", k ? "K" : "D", byte);
    return text;
}

std::string code_text(uint16_t code)
{
    char text[16];
    std::snprintf(text, sizeof text, "%03X", code & 0x3FF);
    return text;
}

}  // namespace

uint8_t scrambler_key(uint16_t &lfsr)
{
    uint8_t key = 0;
    for (unsigned bit = 0; bit < 8; ++bit) {
        bool out = (lfsr >> 15) & 1;
        key |= static_cast<uint8_t>(out << bit);
        lfsr = static_cast<uint16_t>((lfsr << 1) ^ (out ? 0x0039 : 0));
    }
    return key;
}

// ============================================================================
// Setup
// ============================================================================
SinkView::SinkView(const dpm::Tables &tables, const SinkSetup &setup)
    : setup_(setup), reference_(tables)
{
    uint64_t start = 0;
    for (const SinkPhase &phase : setup_.phases) {
        phase_starts_.push_back({start, phase});
        if (phase.kind == dpm::Phase::STREAM)
            break;
        start += 4 * phase.cycles;
    }
    stream_start_ = start;

    for (const SinkFault &fault : setup_.faults)
        stream_faults_[fault.lane][fault.position] = fault;
    for (Lane &lane : lanes_)
        lane.forced_sr = setup_.resumed;

    // A training event fires at its offset from the first symbol of the
    // first run of its pattern, and is not reached when the run is shorter.
    for (const dpm::TrainEvent &event : setup_.train) {
        for (const auto &entry : phase_starts_) {
            const SinkPhase &phase = entry.second;
            if (phase.kind == dpm::Phase::ALIGN || phase.kind == dpm::Phase::STREAM)
                continue;
            if (static_cast<unsigned>(phase.kind) != event.pattern)
                continue;
            if (event.offset < 4 * phase.cycles) {
                SinkFault fault;
                fault.lane = event.lane;
                fault.position = entry.first + event.offset;
                fault.point = dpm::TRAINING;
                fault.mask = event.mask;
                training_faults_[event.lane][fault.position] = fault;
            }
            break;
        }
    }
}

void SinkView::replace_faults(uint64_t from, const std::vector<SinkFault> &faults)
{
    for (auto &lane : stream_faults_)
        lane.erase(lane.lower_bound(from), lane.end());
    for (const SinkFault &fault : faults)
        if (fault.position >= from)
            stream_faults_[fault.lane][fault.position] = fault;
}

const SinkFault *SinkView::fault_at(const std::map<uint64_t, SinkFault> &faults,
                                    uint64_t key) const
{
    auto found = faults.find(key);
    return found == faults.end() ? nullptr : &found->second;
}

void SinkView::fail(unsigned lane, const std::string &text)
{
    ++lanes_[lane].counts.failures;
    if (messages_.size() < kMaxMessages)
        messages_.push_back("sink lane " + std::to_string(lane) + ": " + text);
}

uint64_t SinkView::failures() const
{
    uint64_t total = 0;
    for (const Lane &lane : lanes_)
        total += lane.counts.failures;
    return total;
}

// ============================================================================
// Input
// ============================================================================
void SinkView::push(unsigned lane, uint64_t index, uint16_t code)
{
    Lane &state = lanes_[lane];
    if (state.started && index != state.next) {
        fail(lane, "input index " + std::to_string(index) + " after " +
                       std::to_string(state.next - 1));
        state.block.clear();
    }
    state.started = true;
    state.next = index + 1;

    if (index < stream_start_) {
        training_symbol(lane, index, code);
        return;
    }

    // A resumed stream starts at its checkpoint, an FEC block start, with
    // the LFSR loaded with its seed
    uint64_t position = index - stream_start_ + setup_.origin;
    if (position == setup_.origin)
        state.lfsr = 0xFFFF;
    if (!setup_.fec) {
        stream_slot(lane, position, code, code, false);
        return;
    }

    // Blocks are checked whole, so a partial block at either end is skipped
    if (position % kBlock == 0)
        state.block.clear();
    else if (state.block.empty())
        return;
    state.block.push_back(code);
    if (state.block.size() == kBlock)
        fec_block(lane, position + 1 - kBlock);
}

// ============================================================================
// Training patterns
// ============================================================================
void SinkView::training_symbol(unsigned lane, uint64_t index, uint16_t code)
{
    const std::pair<uint64_t, SinkPhase> *current = &phase_starts_.front();
    for (const auto &entry : phase_starts_)
        if (entry.first <= index)
            current = &entry;
    uint64_t offset = index - current->first;

    Expect expect;
    switch (current->second.kind) {
    case dpm::Phase::ALIGN:
    case dpm::Phase::TPS1:
        expect = {false, symbol::D10_2, false, false};
        break;
    case dpm::Phase::TPS2: {
        unsigned step = offset % 10;
        expect = step == 0 || step == 2 ? Expect{true, symbol::BS, false, false}
               : step == 1 || step == 3 ? Expect{false, symbol::D11_6, false, false}
                                        : Expect{false, symbol::D10_2, false, false};
        break;
    }
    case dpm::Phase::TPS3:
        expect = offset % 10 < 4 ? Expect{true, symbol::BS, false, false}
                                 : Expect{false, symbol::D10_2, false, false};
        break;
    case dpm::Phase::TPS4:
        if (offset == 0)
            lanes_[lane].lfsr = 0xFFFF;
        expect = offset % 512 == 0 ? Expect{true, symbol::SR, false, true}
                                   : Expect{false, 0x00, false, true};
        break;
    case dpm::Phase::STREAM:
        break;
    }

    char where[64];
    std::snprintf(where, sizeof where, "training cycle %llu slot %llu",
                  static_cast<unsigned long long>(index / 4),
                  static_cast<unsigned long long>(index % 4));
    examine(lane, where, code, code, false, expect, fault_at(training_faults_[lane], index));
}

// ============================================================================
// FEC block: parity removal and correction
// ============================================================================
void SinkView::fec_block(unsigned lane, uint64_t first)
{
    std::vector<uint16_t> &block = lanes_[lane].block;
    std::vector<uint16_t> raw(block);
    std::vector<bool> corrected(kBlock, false);

    for (unsigned word = 0; word < 2; ++word) {
        std::vector<uint16_t> codeword;
        std::vector<unsigned> slots;
        for (unsigned j = word; j < kMessageSlots; j += 2)
            slots.push_back(j);
        for (unsigned p = 0; p < 4; ++p)
            slots.push_back(504 + 2 * p + word);
        for (unsigned slot : slots)
            codeword.push_back(block[slot]);

        RsResult result = rs_correct(codeword);
        if (!result.correctable) {
            ++lanes_[lane].counts.uncorrectable;
            char text[96];
            std::snprintf(text, sizeof text, "uncorrectable codeword %c of the block at position %llu",
                          word ? 'B' : 'A', static_cast<unsigned long long>(first));
            fail(lane, text);
            continue;
        }
        for (unsigned index : result.corrected) {
            corrected[slots[index]] = true;
            block[slots[index]] = codeword[index];
        }
    }

    // Markers are fixed, so a changed marker is restored like a parity symbol
    for (unsigned m = 0; m < 4; ++m)
        if (block[kMessageSlots + m] != kMarker[m]) {
            corrected[kMessageSlots + m] = true;
            block[kMessageSlots + m] = kMarker[m];
        }

    for (unsigned j = 0; j < kBlock; ++j) {
        if (j < kMessageSlots)
            stream_slot(lane, first + j, raw[j], block[j], corrected[j]);
        else
            check_parity_slot(lane, first + j, raw[j], block[j], corrected[j]);
    }
    block.clear();
}

void SinkView::check_parity_slot(unsigned lane, uint64_t position, uint16_t raw, uint16_t code,
                                 bool corrected)
{
    LaneCounts &counts = lanes_[lane].counts;
    const SinkFault *fault = fault_at(stream_faults_[lane], position);
    char where[64];
    std::snprintf(where, sizeof where, "stream cycle %llu slot %llu (parity)",
                  static_cast<unsigned long long>(position / 4),
                  static_cast<unsigned long long>(position % 4));
    if (corrected)
        ++counts.corrected;

    bool wire = fault && fault->point == dpm::WIRE && fault->mask;
    if (wire && fault->optional && !corrected) {
        ++counts.faults_skipped;
        return;
    }
    if (wire) {
        if (corrected && (raw ^ code) == fault->mask) {
            ++counts.faults_seen;
        } else {
            fail(lane, std::string(where) + ": wire fault mask " + code_text(fault->mask) +
                           " expected one corrected symbol, got " +
                           (corrected ? "correction by " + code_text(raw ^ code) : "none"));
        }
        return;
    }
    if (fault)
        ++counts.faults_quiet;
    if (corrected)
        fail(lane, std::string(where) + ": unexpected corrected symbol, received " +
                       code_text(raw) + " restored " + code_text(code));
}

// ============================================================================
// Stream slots
// ============================================================================
void SinkView::stream_slot(unsigned lane, uint64_t position, uint16_t raw, uint16_t code,
                           bool corrected)
{
    uint64_t index = setup_.fec ? position / kBlock * kMessageSlots + position % kBlock : position;
    StreamSymbol symbol = reference_.at(lane, index);
    Expect expect{symbol.k, symbol.byte, symbol.pixel, true};
    bool &forced = lanes_[lane].forced_sr;
    if (forced && symbol.k && (symbol.byte == symbol::BS || symbol.byte == symbol::SR)) {
        expect.byte = symbol::SR;
        forced = false;
    }
    ++lanes_[lane].counts.stream_symbols;

    char where[64];
    std::snprintf(where, sizeof where, "stream cycle %llu slot %llu",
                  static_cast<unsigned long long>(position / 4),
                  static_cast<unsigned long long>(position % 4));
    examine(lane, where, raw, code, corrected, expect, fault_at(stream_faults_[lane], position));
}

// ============================================================================
// One code against the expected symbol and its fault
// ============================================================================
void SinkView::examine(unsigned lane, const std::string &where, uint16_t raw, uint16_t code,
                       bool corrected, const Expect &expect, const SinkFault *fault)
{
    Lane &state = lanes_[lane];
    LaneCounts &counts = state.counts;
    ++counts.symbols;

    // Code the expected symbol, for faults on codes
    uint16_t peek = state.lfsr;
    uint8_t next_key = scrambler_key(peek);
    bool expect_reset = expect.scrambled && expect.k && expect.byte == symbol::SR;
    uint8_t wire_byte = expect.scrambled && !expect.k ? expect.byte ^ next_key : expect.byte;
    uint16_t expected_code = line_encode(expect.k, wire_byte, state.rd);

    // Decode, disparity, descramble
    bool rd_before = state.rd;
    Decoded decoded = line_decode(code, rd_before);
    state.rd = line_disparity(code, rd_before);
    unsigned classes = 0;
    if (decoded.check == CodeCheck::Invalid)
        classes |= kCodeError;
    else if (decoded.check == CodeCheck::WrongDisparity)
        classes |= kDisparity;

    bool got_k = decoded.k;
    uint8_t got_byte = decoded.byte;
    bool reset = false;
    uint8_t key = 0;
    if (expect.scrambled) {
        if (decoded.check != CodeCheck::Invalid && decoded.k && decoded.byte == symbol::SR) {
            state.lfsr = 0xFFFF;
            reset = true;
            ++counts.scrambler_resets;
        } else {
            key = scrambler_key(state.lfsr);
            if (!decoded.k)
                got_byte ^= key;
        }
    }
    if (decoded.check != CodeCheck::Invalid && (got_k != expect.k || got_byte != expect.byte))
        classes |= kSymbol;
    if (corrected)
        classes |= kCorrected;

    if (classes & kCodeError)
        ++counts.code_errors;
    if (classes & kDisparity)
        ++counts.disparity_errors;
    if (classes & kSymbol)
        ++counts.symbol_changes;
    if (classes & kCorrected)
        ++counts.corrected;
    if (classes & (kCodeError | kDisparity | kSymbol))
        ++counts.errors;

    std::string got = "code " + code_text(code) +
                      (decoded.check == CodeCheck::Invalid ? "" : " " + symbol_text(got_k, got_byte)) +
                      " (" + classes_text(classes) + ")";
    std::string expected = symbol_text(expect.k, expect.byte) + " code " + code_text(expected_code);

    // No fault here
    if (!fault) {
        if (classes)
            fail(lane, where + ": unexpected error, expected " + expected + ", got " + got);
        return;
    }

    if (fault->optional && !classes) {
        ++counts.faults_skipped;
        return;
    }

    std::string label = where + ": " + point_name(fault->point) + " fault mask " +
                        code_text(fault->mask);
    auto quiet = [&] {
        if (classes)
            fail(lane, label + " has nothing to change, expected " + expected + ", got " + got);
        else
            ++counts.faults_quiet;
    };
    auto seen = [&](bool ok, const std::string &wanted) {
        if (ok)
            ++counts.faults_seen;
        else
            fail(lane, label + " expected " + wanted + ", got " + got);
    };

    switch (fault->point) {
    case dpm::STREAM: {
        uint8_t change = static_cast<uint8_t>(fault->mask);
        if (!expect.pixel || !change) {
            quiet();
            break;
        }
        uint8_t wanted = expect.byte ^ change;
        seen(classes == kSymbol && !got_k && got_byte == wanted,
             "changed data byte " + symbol_text(false, wanted));
        break;
    }
    case dpm::SCRAMBLER: {
        bool k = expect.k ^ ((fault->mask >> 8) & 1);
        uint8_t byte = expect.byte ^ static_cast<uint8_t>(fault->mask);
        bool wanted_k = k && control_byte(byte);
        uint8_t wanted_byte = k && !wanted_k ? static_cast<uint8_t>(byte ^ next_key) : byte;
        if (wanted_k == expect.k && wanted_byte == expect.byte) {
            quiet();
            break;
        }
        seen(classes == kSymbol && got_k == wanted_k && got_byte == wanted_byte,
             "changed symbol " + symbol_text(wanted_k, wanted_byte));
        break;
    }
    case dpm::FEC:
    case dpm::WIRE:
    case dpm::TRAINING: {
        uint16_t mask = fault->mask & 0x3FF;
        if (!mask) {
            quiet();
            break;
        }
        if (fault->point == dpm::WIRE && setup_.fec) {
            seen(classes == kCorrected && (raw ^ code) == mask && code == expected_code,
                 "one corrected symbol restored to " + code_text(expected_code));
            break;
        }
        // A code fault on an SR, or one that makes an SR, moves the sink's
        // scrambler reset but not the source's, so the case cannot be checked.
        if (expect_reset || reset) {
            fail(lane, label + " lands on a scrambler reset, which the sink cannot follow");
            break;
        }
        seen(!(classes & kCorrected) && classes && code == (expected_code ^ mask),
             "code " + code_text(expected_code ^ mask));
        break;
    }
    default:
        fail(lane, label + " has an unknown point");
    }
}

// ============================================================================
// Report
// ============================================================================
std::string SinkView::summary() const
{
    std::ostringstream out;
    for (unsigned lane = 0; lane < 4; ++lane) {
        const LaneCounts &c = lanes_[lane].counts;
        out << "lane " << lane << ": " << c.symbols << " codes (" << c.stream_symbols
            << " stream), " << c.code_errors << " code, " << c.disparity_errors
            << " disparity, " << c.symbol_changes << " symbol, " << c.corrected
            << " corrected, " << c.uncorrectable << " uncorrectable, " << c.scrambler_resets
            << " SR, faults " << c.faults_seen << " seen " << c.faults_quiet << " quiet, ";
        if (c.faults_skipped)
            out << c.faults_skipped << " optional not shown, ";
        out << c.failures << " failures\n";
    }
    return out.str();
}

}  // namespace tb
