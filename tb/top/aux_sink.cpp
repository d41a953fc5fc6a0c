// ============================================================================
// aux_sink.cpp  DisplayPort sink on the AUX and hot-plug pins
// ============================================================================
#include "aux_sink.h"

#include <algorithm>
#include <cstdio>

#include "dpmodel.h"

namespace tb {

namespace {

constexpr double kUi = 500e3;                // ps
constexpr double kReplyDelay = 8e6;          // ps from the request's end
constexpr double kPollPs = 2e6;
constexpr double kIrqPs = 750e6;
constexpr unsigned kPreambleZeros = 26;
constexpr size_t kWindow = 40;

// Symbol classes in a lane window
constexpr uint8_t kD10_2 = 0;
constexpr uint8_t kK28_5 = 1;
constexpr uint8_t kD11_6 = 2;
constexpr uint8_t kOther = 3;

// DPCD addresses
constexpr uint32_t kRev = 0x00000;
constexpr uint32_t kMaxLinkRate = 0x00001;
constexpr uint32_t kMaxLaneCount = 0x00002;
constexpr uint32_t kMaxDownspread = 0x00003;
constexpr uint32_t kCoding = 0x00006;
constexpr uint32_t kAuxInterval = 0x0000E;
constexpr uint32_t kFecCapability = 0x00090;
constexpr uint32_t kLinkBwSet = 0x00100;
constexpr uint32_t kLaneCountSet = 0x00101;
constexpr uint32_t kPatternSet = 0x00102;
constexpr uint32_t kLane0Set = 0x00103;
constexpr uint32_t kCodingSet = 0x00108;
constexpr uint32_t kFecConfig = 0x00120;
constexpr uint32_t kLane01Status = 0x00202;
constexpr uint32_t kAlignStatus = 0x00204;
constexpr uint32_t kSinkStatus = 0x00205;
constexpr uint32_t kAdjust01 = 0x00206;
constexpr uint32_t kUhbrRates = 0x02215;
constexpr uint32_t kUhbrInterval = 0x02216;

const char *pattern_name(LanePattern pattern)
{
    static const char *const names[] = {"nothing", "TPS1", "TPS2", "TPS3", "another pattern"};
    return names[static_cast<int>(pattern)];
}

uint8_t symbol_class(uint16_t code)
{
    for (bool rd : {false, true}) {
        bool k = false;
        uint8_t byte = 0;
        if (!dpm::decode_8b10b(code, rd, &k, &byte))
            continue;
        if (!k && byte == 0x4A)
            return kD10_2;
        if (k && byte == 0xBC)
            return kK28_5;
        if (!k && byte == 0xCB)
            return kD11_6;
        return kOther;
    }
    return kOther;
}

}  // namespace

AuxSink::AuxSink(const SinkSettings &settings, Fail fail) : settings_(settings), fail_(std::move(fail))
{
    // Receiver capability
    dpcd_[kRev] = 0x14;
    dpcd_[kMaxLinkRate] = settings.max_rate;
    dpcd_[kMaxLaneCount] = static_cast<uint8_t>(settings.max_lanes | (settings.tps3 ? 0x40 : 0) | 0x80);
    dpcd_[kMaxDownspread] = settings.tps4 ? 0x80 : 0x00;
    dpcd_[kCoding] = settings.uhbr ? 0x03 : 0x01;
    dpcd_[kAuxInterval] = settings.interval;
    dpcd_[kFecCapability] = settings.fec ? 0x01 : 0x00;
    dpcd_[kUhbrRates] = settings.uhbr ? 0x01 : 0x00;
    dpcd_[kUhbrInterval] = settings.uhbr_interval;

    // Not yet plugged in
    if (settings.plug_us > 0) {
        hpd_level_ = false;
        unplugged_ = true;
        retrain_expected_ = true;
        schedule_hpd(settings.plug_us * 1e6, true);
    }
}

uint8_t AuxSink::dpcd(uint32_t address) const
{
    auto found = dpcd_.find(address);
    return found == dpcd_.end() ? 0 : found->second;
}

unsigned AuxSink::lane_count() const
{
    return settings_.uhbr ? 1 : 4;
}

bool AuxSink::training() const
{
    return hpd_level_ && !trained_;
}

bool AuxSink::busy() const
{
    return !hpd_changes_.empty() || (dpcd(kPatternSet) & 0xF) != 0 || retrain_expected_;
}

unsigned AuxSink::replies(AuxFault::Kind kind) const
{
    return fault_replies_[static_cast<unsigned>(kind)];
}

// ============================================================================
// Request decoding
// ============================================================================
void AuxSink::aux_pins(double now, bool oe, bool level)
{
    if (oe && !oe_) {
        oe_ = true;
        request_start_ = now;
        edges_.assign(1, {now, level});
        return;
    }
    if (oe_ && oe) {
        if (level != edges_.back().level)
            edges_.push_back({now, level});
        return;
    }
    if (oe_ && !oe) {
        oe_ = false;
        request_done(now);
    }
}

bool AuxSink::level_at(double time) const
{
    bool level = false;
    for (const Edge &edge : edges_) {
        if (edge.time > time)
            break;
        level = edge.level;
    }
    return level;
}

// The source's UI is exact, so every half bit is sampled at its middle,
// counted from the falling edge that ends SYNC END
void AuxSink::request_done(double now)
{
    double rise = -1;
    double fall = -1;
    for (size_t i = 0; i + 1 < edges_.size(); ++i)
        if (edges_[i].level && edges_[i + 1].time - edges_[i].time > 3 * kUi) {
            rise = edges_[i].time;
            fall = edges_[i + 1].time;
            break;
        }
    if (rise < 0) {
        fail_("sink: request without SYNC END");
        return;
    }
    if (rise - request_start_ < 2 * kUi * (kPreambleZeros - 1))
        fail_("sink: request preamble of " + std::to_string((rise - request_start_) * 1e-6) + " us");

    std::vector<uint8_t> bytes;
    unsigned bits = 0;
    uint8_t value = 0;
    for (double t = fall + 4 * kUi; t + 2 * kUi <= now + 1; t += 2 * kUi) {
        bool first = level_at(t + kUi / 2);
        bool second = level_at(t + 3 * kUi / 2);
        if (first == second) {
            if (!first)
                fail_("sink: code violation in a request");
            break;
        }
        value = static_cast<uint8_t>(value << 1 | first);
        if (++bits % 8 == 0)
            bytes.push_back(value);
    }
    if (bits == 0 || bits % 8 != 0) {
        fail_("sink: request of " + std::to_string(bits) + " bits");
        return;
    }
    answer(bytes, now);
}

// ============================================================================
// Transactions
// ============================================================================
void AuxSink::answer(const std::vector<uint8_t> &request, double now)
{
    ++requests_;
    if (unplugged_)
        return;
    for (const AuxFault &fault : settings_.faults) {
        if (requests_ < fault.first || requests_ >= fault.first + fault.count)
            continue;
        ++fault_replies_[static_cast<unsigned>(fault.kind)];
        if (fault.kind == AuxFault::Kind::Nack)
            reply({0x10}, now);
        else if (fault.kind == AuxFault::Kind::Defer)
            reply({0x20}, now);
        return;
    }
    if (request.size() < 4) {
        fail_("sink: request of " + std::to_string(request.size()) + " bytes");
        return;
    }

    unsigned command = request[0] >> 4;
    uint32_t address = static_cast<uint32_t>(request[0] & 0xF) << 16 | request[1] << 8 | request[2];
    unsigned length = request[3] + 1u;
    char text[64];
    if (command == 0x9 && request.size() == 4 && length <= 16) {
        update();
        std::vector<uint8_t> bytes{0x00};
        for (unsigned i = 0; i < length; ++i)
            bytes.push_back(read_byte(address + i));
        if (breakage_ == "sink_short")
            bytes.pop_back();
        reply(bytes, now);
        return;
    }
    if (command == 0x8 && request.size() == 4 + length && length <= 16) {
        std::snprintf(text, sizeof text, "%05X:", address);
        std::string entry = text;
        for (unsigned i = 0; i < length; ++i) {
            std::snprintf(text, sizeof text, "%02X", request[4 + i]);
            entry += text;
        }
        write_log_.push_back(entry);
        for (unsigned i = 0; i < length; ++i)
            written(address + i, request[4 + i]);
        reply({0x00}, now);
        return;
    }
    std::snprintf(text, sizeof text, "sink: request command %X of %zu bytes, NACK", command, request.size());
    fail_(text);
    reply({0x10}, now);
}

uint8_t AuxSink::read_byte(uint32_t address)
{
    unsigned lanes = lane_count();
    auto nibble = [&](unsigned lane) -> uint8_t {
        if (lane >= lanes || dropped_)
            return 0;
        return static_cast<uint8_t>(cr_done_[lane] | eq_done_[lane] << 1 | eq_done_[lane] << 2);
    };
    auto request = [&](unsigned lane) -> uint8_t {
        if (lane >= lanes)
            return 0;
        uint8_t set = dpcd(kLane0Set + lane);
        if (settings_.uhbr)
            return static_cast<uint8_t>(settings_.preset & 0xF);
        unsigned swing = set & 3;
        unsigned emphasis = set >> 3 & 3;
        if (settings_.never_lock)
            swing = std::min(swing + 1, 3u);
        else if (!cr_done_[lane])
            swing = std::max(swing, settings_.swing[lane]);
        if (cr_done_[lane])
            emphasis = std::max(emphasis, settings_.emphasis[lane]);
        emphasis = std::min(emphasis, 3 - swing);
        return static_cast<uint8_t>(swing | emphasis << 2);
    };

    if (address == kLane01Status || address == kLane01Status + 1) {
        unsigned lane = 2 * (address - kLane01Status);
        return static_cast<uint8_t>(nibble(lane) | nibble(lane + 1) << 4);
    }
    if (address == kAlignStatus) {
        if (dropped_)
            return 0;
        if (settings_.uhbr)
            return static_cast<uint8_t>(aligned_ << 2 | cds_done_ << 3);
        return aligned_ ? 0x01 : 0x00;
    }
    if (address == kSinkStatus)
        return trained_ && !dropped_ ? 0x01 : 0x00;
    if (address == kAdjust01 || address == kAdjust01 + 1) {
        unsigned lane = 2 * (address - kAdjust01);
        return static_cast<uint8_t>(request(lane) | request(lane + 1) << 4);
    }
    return dpcd(address);
}

// Every link setting is checked against the capability the sink gave
void AuxSink::written(uint32_t address, uint8_t value)
{
    uint8_t previous = dpcd(address);
    dpcd_[address] = value;
    char text[160];

    if (address == kLinkBwSet) {
        bool valid = settings_.uhbr ? value == 0x01 : (value == 0x06 || value == 0x0A || value == 0x14 || value == 0x1E);
        if (!valid || (!settings_.uhbr && value > settings_.max_rate)) {
            std::snprintf(text, sizeof text, "sink: LINK_BW_SET %02Xh, maximum %02Xh", value, settings_.max_rate);
            fail_(text);
        }
    } else if (address == kLaneCountSet) {
        unsigned lanes = value & 0x1F;
        if (lanes != lane_count() || lanes > settings_.max_lanes) {
            std::snprintf(text, sizeof text, "sink: LANE_COUNT_SET %02Xh for %u lanes", value, lane_count());
            fail_(text);
        }
    } else if (address == kCodingSet) {
        if (value != (settings_.uhbr ? 0x02 : 0x01)) {
            std::snprintf(text, sizeof text, "sink: MAIN_LINK_CHANNEL_CODING_SET %02Xh", value);
            fail_(text);
        }
    } else if (address == kFecConfig) {
        if ((value & 1) && !settings_.fec)
            fail_("sink: FEC_READY set, the sink has no FEC");
    } else if (address == kPatternSet) {
        unsigned pattern = value & 0xF;
        if ((previous & 0xF) == 0 && pattern == 1)
            ++trainings_;
        if (pattern == 1)
            dropped_ = retrain_expected_ = false;
        if (settings_.uhbr && (pattern == 1 || pattern == 2 || pattern == 3) && dpcd(kCodingSet) != 0x02)
            fail_("sink: 128b/132b training without MAIN_LINK_CHANNEL_CODING_SET 02h");

        // The source sets its link state before it tells the sink
        LanePattern expected = LanePattern::Other;
        if (pattern == 1)
            expected = LanePattern::Tps1;
        else if (!settings_.uhbr && pattern == 2)
            expected = LanePattern::Tps2;
        else if (!settings_.uhbr && pattern == 3)
            expected = LanePattern::Tps3;
        bool known = pattern == 0 || pattern == 1 || pattern == 2 || pattern == 3 || (!settings_.uhbr && pattern == 7);
        bool supported = !(pattern == 3 && !settings_.uhbr && !settings_.tps3) && !(pattern == 7 && !settings_.tps4);
        if (!known || !supported) {
            std::snprintf(text, sizeof text, "sink: TRAINING_PATTERN_SET %02Xh, not a pattern this sink takes", value);
            fail_(text);
        }
        for (unsigned lane = 0; lane < lane_count(); ++lane)
            if (pattern_[lane] != expected) {
                std::snprintf(text, sizeof text, "sink: TRAINING_PATTERN_SET %02Xh written while lane %u shows %s",
                              value, lane, pattern_name(pattern_[lane]));
                fail_(text);
                break;
            }
    }
    update();
}

// ============================================================================
// Reply coding
// ============================================================================
void AuxSink::reply(const std::vector<uint8_t> &bytes, double now)
{
    double delay = breakage_ == "sink_late" ? 500e6 : kReplyDelay;
    double t = std::max(now + delay, aux_changes_.empty() ? 0.0 : aux_changes_.back().time);
    auto half = [&](bool level) {
        aux_changes_.push_back({t, level});
        t += kUi;
    };
    for (unsigned i = 0; i < kPreambleZeros; ++i) {
        half(false);
        half(true);
    }
    for (unsigned i = 0; i < 4; ++i)
        half(true);
    for (unsigned i = 0; i < 4; ++i)
        half(false);
    for (uint8_t byte : bytes)
        for (int bit = 7; bit >= 0; --bit) {
            bool one = byte >> bit & 1;
            half(one);
            half(!one);
        }
    for (unsigned i = 0; i < 4; ++i)
        half(true);
    for (unsigned i = 0; i < 4; ++i)
        half(false);
}

void AuxSink::drive(double now, bool *aux, bool *hpd, double *hold)
{
    constexpr double kSlack = 1.0;
    while (!aux_changes_.empty() && aux_changes_.front().time <= now + kSlack) {
        aux_level_ = aux_changes_.front().level;
        aux_changes_.pop_front();
    }
    while (!hpd_changes_.empty() && hpd_changes_.front().time <= now + kSlack) {
        hpd_level_ = hpd_changes_.front().level;
        unplugged_ = unplugged_ && !hpd_level_;
        hpd_changes_.pop_front();
    }
    double next = now + kPollPs;
    if (!aux_changes_.empty())
        next = std::min(next, aux_changes_.front().time);
    if (!hpd_changes_.empty())
        next = std::min(next, hpd_changes_.front().time);
    *aux = aux_level_;
    *hpd = hpd_level_;
    *hold = std::max(next - now, 1.0);
}

// ============================================================================
// Hot-plug events
// ============================================================================
void AuxSink::schedule_hpd(double time, bool level)
{
    hpd_changes_.push_back({time, level});
}

void AuxSink::irq(double now, bool drop)
{
    schedule_hpd(now, false);
    schedule_hpd(now + kIrqPs, true);
    if (drop) {
        dropped_ = true;
        trained_ = false;
        retrain_expected_ = true;
    }
}

// The sink forgets its link configuration while it is unplugged
void AuxSink::unplug(double now, double length_us)
{
    schedule_hpd(now, false);
    schedule_hpd(now + length_us * 1e6, true);
    unplugged_ = true;
    retrain_expected_ = true;
    for (uint32_t address = kLinkBwSet; address <= kCodingSet; ++address)
        dpcd_[address] = 0;
    dpcd_[kFecConfig] = 0;
    cr_done_.fill(false);
    eq_done_.fill(false);
    aligned_ = cds_done_ = trained_ = false;
}

// ============================================================================
// Lanes
// ============================================================================
void AuxSink::lanes(const PairWord &word)
{
    if (settings_.uhbr) {
        bool alternating = std::all_of(word.begin(), word.end(), [](uint8_t b) { return b == 0x55 || b == 0xAA; });
        std::deque<uint8_t> &window = window_[0];
        window.push_back(alternating ? kD10_2 : kOther);
        if (window.size() > kWindow / 4)
            window.pop_front();
        bool full = window.size() == kWindow / 4;
        bool all_tps1 = std::all_of(window.begin(), window.end(), [](uint8_t c) { return c == kD10_2; });
        pattern_[0] = !full ? LanePattern::None : all_tps1 ? LanePattern::Tps1 : LanePattern::Other;
        update();
        return;
    }

    for (unsigned lane = 0; lane < 4; ++lane) {
        uint64_t bits = 0;
        for (unsigned q = 0; q < 5; ++q)
            bits |= uint64_t(word[5 * lane + q]) << (8 * q);
        std::deque<uint8_t> &window = window_[lane];
        for (unsigned slot = 0; slot < 4; ++slot)
            window.push_back(symbol_class(static_cast<uint16_t>(bits >> (10 * slot) & 0x3FF)));
        while (window.size() > kWindow)
            window.pop_front();

        std::array<unsigned, 4> count{};
        for (uint8_t c : window)
            ++count[c];
        LanePattern pattern = LanePattern::Other;
        if (window.size() < kWindow)
            pattern = LanePattern::None;
        else if (count[kD10_2] == kWindow)
            pattern = LanePattern::Tps1;
        else if (count[kOther] == 0 && count[kK28_5] > 0)
            pattern = count[kD11_6] > 0 ? LanePattern::Tps2 : LanePattern::Tps3;
        pattern_[lane] = pattern;
    }
    update();
}

void AuxSink::lanes_lost()
{
    for (auto &window : window_)
        window.clear();
    pattern_.fill(LanePattern::None);
    update();
}

// Clock recovery and equalization follow the patterns on the lanes and
// the drive settings that the source wrote
void AuxSink::update()
{
    unsigned pattern = dpcd(kPatternSet) & 0xF;
    unsigned lanes = lane_count();
    bool all_eq = true;

    for (unsigned lane = 0; lane < lanes; ++lane) {
        uint8_t set = dpcd(kLane0Set + lane);
        LanePattern seen = pattern_[lane];
        bool &cr = cr_done_[lane];
        bool &eq = eq_done_[lane];

        if (seen == LanePattern::None) {
            cr = eq = false;
        } else if (settings_.uhbr) {
            bool preset = (set & 0xF) == settings_.preset;
            if (seen == LanePattern::Tps1)
                eq = pattern == 1 && preset && !settings_.never_lock;
            cr = eq;
        } else {
            unsigned swing = set & 3;
            unsigned emphasis = set >> 3 & 3;
            if (swing < settings_.swing[lane] || settings_.never_lock)
                cr = false;
            else if (seen == LanePattern::Tps1)
                cr = true;
            LanePattern wanted = pattern == 2 ? LanePattern::Tps2
                               : pattern == 3 ? LanePattern::Tps3
                                              : LanePattern::Other;
            if (pattern == 1)
                eq = false;
            else if ((pattern == 2 || pattern == 3 || pattern == 7) && seen == wanted)
                eq = cr && emphasis >= settings_.emphasis[lane];
            else if (pattern == 2 || pattern == 3)
                eq = eq && cr && seen == LanePattern::Other;
            else if (seen != LanePattern::Other)
                eq = false;
        }
        all_eq = all_eq && eq;
    }

    aligned_ = all_eq && (!settings_.uhbr || pattern_[0] == LanePattern::Other);
    if (settings_.uhbr)
        cds_done_ = aligned_ && (pattern == 3 || (pattern == 0 && cds_done_));
    bool streaming = std::all_of(pattern_.begin(), pattern_.begin() + lanes,
                                 [](LanePattern p) { return p == LanePattern::Other; });
    trained_ = pattern == 0 && all_eq && streaming && !dropped_ && (!settings_.uhbr || cds_done_);
}

std::string AuxSink::summary() const
{
    char text[200];
    std::string lanes;
    for (unsigned lane = 0; lane < lane_count(); ++lane)
        lanes += std::string(lane ? ", " : "") + pattern_name(pattern_[lane]) + (cr_done_[lane] ? " CR" : "") +
                 (eq_done_[lane] ? " EQ" : "");
    std::snprintf(text, sizeof text,
                  "sink: %u AUX requests, %u NACK, %u DEFER, %u unanswered by fault, %u trainings, %s, lanes %s\n",
                  requests_, fault_replies_[0], fault_replies_[1], fault_replies_[2], trainings_,
                  trained_ ? "trained" : "not trained", lanes.c_str());
    return text;
}

}  // namespace tb
