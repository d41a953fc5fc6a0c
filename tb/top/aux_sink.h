// ============================================================================
// aux_sink.h  DisplayPort sink on the AUX and hot-plug pins
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "card_model.h"

namespace tb {

// A run of requests that the sink answers with NACK, DEFER or not at all
struct AuxFault {
    enum class Kind { Nack, Defer, Mute };
    Kind kind = Kind::Nack;
    unsigned first = 0;    // request number, from 1
    unsigned count = 1;
};

struct SinkSettings {
    bool uhbr = false;                  // 128b/132b lane on the bus
    uint8_t max_rate = 0x0A;            // 00001h
    unsigned max_lanes = 4;             // 00002h bits 4:0
    bool tps3 = false;                  // 00002h bit 6
    bool tps4 = false;                  // 00003h bit 7
    bool fec = true;                    // 00090h bit 0
    uint8_t interval = 0x00;            // 0000Eh
    uint8_t uhbr_interval = 0x80;       // 02216h
    std::array<unsigned, 4> swing{};    // lowest swing level that locks a lane
    std::array<unsigned, 4> emphasis{}; // lowest pre-emphasis that equalizes it
    unsigned preset = 0;                // TX FFE preset that equalizes the 128b/132b lane
    bool never_lock = false;            // no lane ever reaches CR_DONE
    double plug_us = 0;                 // HPD low from time zero until then, 0 for plugged in
    std::vector<AuxFault> faults;
};

// Lane pattern as the sink recognizes it
enum class LanePattern { None, Tps1, Tps2, Tps3, Other };

class AuxSink {
public:
    using Fail = std::function<void(const std::string &)>;

    AuxSink(const SinkSettings &settings, Fail fail);

    // A sink that answers wrongly, for the broken-copy runs: short drops
    // the last byte of every read reply, late replies after the source's
    // time-out
    void set_breakage(const std::string &breakage) { breakage_ = breakage; }

    // Pins: the request as the source drives it, and the sink's levels
    // from now on with the time in ps until they next change
    void aux_pins(double now, bool oe, bool level);
    void drive(double now, bool *aux, bool *hpd, double *hold);

    // What the card decodes on the lanes
    void lanes(const PairWord &word);
    void lanes_lost();

    // Hot-plug events: an IRQ_HPD pulse, after which the lane status reads
    // as lost when drop is set, and an unplug of a given length
    void irq(double now, bool drop);
    void unplug(double now, double length_us);

    bool trained() const { return trained_; }
    bool training() const;

    // A training, a hot-plug pulse or a retraining that must follow one
    // is under way
    bool busy() const;
    unsigned requests() const { return requests_; }
    unsigned replies(AuxFault::Kind kind) const;
    unsigned trainings() const { return trainings_; }
    const std::vector<std::string> &writes() const { return write_log_; }
    std::string summary() const;
    uint8_t dpcd(uint32_t address) const;

private:
    struct Edge {
        double time;
        bool level;
    };

    bool level_at(double time) const;
    void request_done(double now);
    void answer(const std::vector<uint8_t> &request, double now);
    void reply(const std::vector<uint8_t> &bytes, double now);
    void written(uint32_t address, uint8_t value);
    void update();
    uint8_t read_byte(uint32_t address);
    void schedule_hpd(double time, bool level);
    unsigned lane_count() const;

    SinkSettings settings_;
    Fail fail_;
    std::map<uint32_t, uint8_t> dpcd_;

    // Request decoding
    bool oe_ = false;
    double request_start_ = 0;
    std::vector<Edge> edges_;

    // Reply and hot-plug levels, as (time, level) changes in order
    std::deque<Edge> aux_changes_;
    std::deque<Edge> hpd_changes_;
    bool aux_level_ = false;
    bool hpd_level_ = true;
    bool unplugged_ = false;

    // Lanes
    std::array<std::deque<uint8_t>, 4> window_{};
    std::array<LanePattern, 4> pattern_{};
    std::array<bool, 4> cr_done_{};
    std::array<bool, 4> eq_done_{};
    bool aligned_ = false;
    bool cds_done_ = false;
    bool trained_ = false;
    bool dropped_ = false;
    bool retrain_expected_ = false;

    std::string breakage_;
    unsigned requests_ = 0;
    std::array<unsigned, 3> fault_replies_{};
    unsigned trainings_ = 0;
    std::vector<std::string> write_log_;
};

}  // namespace tb
