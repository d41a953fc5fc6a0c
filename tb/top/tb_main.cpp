// ============================================================================
// tb_main.cpp  Case runner, clocks, card and register back door
// ============================================================================
#include <array>
#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <set>
#include <memory>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "verilated.h"

#include "case_file.h"
#include "card_model.h"
#include "dpmodel.h"
#include "eth_host.h"
#include "link_check.h"
#include "phy_model.h"

namespace {

namespace host = tb::host;

// ============================================================================
// Constants
// ============================================================================
constexpr double kPi = 3.14159265358979323846;
constexpr double kCardHz = 135e6;
constexpr double kCardUhbrHz = 125e6;
constexpr double kCardRbrHz = 81e6;
constexpr double kOscHz = 25e6;
constexpr double kBoardResetPs = 2e6;
constexpr double kStoppedPollPs = 1000.0;

constexpr unsigned kLinkAlign = 1;          // link_state_t
constexpr unsigned kLinkStream = 6;
constexpr uint32_t kRegId = 0x000;
constexpr uint32_t kRegStatus = 0x001;
constexpr uint32_t kRegLinkCfg = 0x002;
constexpr uint32_t kRegLinkCmd = 0x003;
constexpr uint32_t kRegAlignLen = 0x004;
constexpr uint32_t kRegTps1Len = 0x005;
constexpr uint32_t kRegTps2Len = 0x006;
constexpr uint32_t kRegLinkResult = 0x007;
constexpr uint32_t kRegSkew0 = 0x008;
constexpr uint32_t kRegSchedCtrl = 0x010;
constexpr uint32_t kRegSchedCount0 = 0x011;
constexpr uint32_t kRegSchedPeriod0Lo = 0x012;
constexpr uint32_t kRegSchedPeriod0Hi = 0x013;
constexpr uint32_t kRegSchedGen0 = 0x014;
constexpr uint32_t kRegTrainCtrl0 = 0x020;
constexpr uint32_t kRegConfirm0 = 0x030;
constexpr uint32_t kRegApplied0 = 0x034;
constexpr uint32_t kIdValue = 0x44500100;
constexpr uint32_t kRegHostMac = 0x040;
constexpr uint32_t kHalfEvents = 1u << 18;
constexpr uint32_t kHalfWords = 1u << 19;

constexpr unsigned kAckTimeout = 2000;       // ctrl cycles
constexpr unsigned kAfterResetAck = 16;      // ctrl cycles
constexpr unsigned kBringUpCycles = 25000;   // ctrl cycles, 500 us
constexpr uint64_t kQuietWords = 64;
constexpr uint64_t kStallLimit = 30000;      // ctrl cycles, 600 us
constexpr unsigned kForceStall = 4;
constexpr unsigned kForceLockDip = 7;
constexpr unsigned kForceDipShared = 8;
constexpr unsigned kStopLeadWords = 64;      // stop position ahead of the card's last word
constexpr uint64_t kSinkSettleWords = 4000;  // after a training, until the firmware has reported it
constexpr double kLockTimeoutUs = 65535 / 50.0;   // link PLL lock timeout, clk_ctrl cycles
constexpr uint64_t kReportWords = 80;        // card lock to its word lock report, with margin
constexpr double kControlsUs = 1;            // clock-primitive control to link control's reaction
constexpr double kClearSlackUs = 2;          // RUN clear against the build of a RESUME record

// Ethernet host
constexpr double kRxcHz = 125e6;
constexpr double kRxcPpm = 60;
constexpr uint64_t kHostQuietWords = 1024;
constexpr double kSyncRetryUs = 20;
constexpr double kPollUs = 2;
constexpr double kPollLimitUs = 3000;
constexpr double kLogDrainUs = 400;
constexpr double kTimeSlackUs = 300;       // log record built to frame received
constexpr double kFirstCycleUs = 20;
constexpr double kFrameWaitUs = 100;       // first record of a log frame
constexpr double kLongestFrameUs = 12.4;   // 1,518 bytes with preamble and gap at 1 Gb/s
constexpr double kTimeStampUs = 3;         // TIME resolution and the log FIFO crossing

// ============================================================================
// Run state
// ============================================================================
struct RegOp {
    bool write = false;
    uint32_t addr = 0;
    uint32_t data = 0;
    std::function<void(uint32_t)> done;
    std::function<void()> send;   // any other host request, over Ethernet only
};

enum class Stage { WaitCtrl, Configure, Start, LinkUp, Arm, Run, Quiet, Final, Drain, Done };

const char *stage_name(Stage stage)
{
    static const char *const names[] = {"bring-up", "configuration", "start", "link up", "arming",
                                        "run", "quiet window", "counter reads", "log drain", "done"};
    return names[static_cast<int>(stage)];
}

// A SRAM word that a schedule write must put there, with its request
struct SramWrite {
    uint32_t address;
    uint64_t word;
    uint16_t seq;
};

struct Runner {
    tb::Case c;
    std::unique_ptr<tb::LinkCheck> check;
    std::unique_ptr<tb::CardModel> card;
    std::unique_ptr<tb::AuxSink> sink;
    uint64_t stream_from = 0;       // words before the first trained segment was modelled
    bool stream_known = false;
    uint64_t sink_busy_word = 0;    // last word at which the sink was busy

    // Unplug: the bus must go idle and the schedule stop fetching until HPD returns
    double unplug_us = -1;
    double replug_us = -1;
    double idle_us = -1;
    uint64_t idle_reads = 0;
    bool idle_snapshot = false;
    bool unplug_checked = false;
    std::vector<uint64_t> sram_words;
    std::vector<std::string> messages;
    uint64_t failures = 0;
    Stage stage = Stage::WaitCtrl;
    bool verbose = false;
    uint32_t last_status = ~0u;

    // Card clock
    bool card_running = false;
    double card_restart_ps = 0;
    unsigned quarter_index = 0;
    double card_hz = kCardHz;
    double quarter_ps = 1e12 / kCardHz / 4;
    double quarter_start = 0;
    bool stop_requested = false;
    double stop_length_us = 0;

    // Card sampling phase
    double edge_x = 0, edge_y = 0;
    uint64_t transitions = 0;
    double last_transition = -1;
    uint64_t eye_errors = 0;
    double eye_worst = 0;
    std::string eye_pending;
    uint64_t eye_pending_sample = 0;
    double edge_drift = 0;
    double edge_previous = 0;
    bool slip_reported = false;

    // Back door
    std::deque<RegOp> queue;
    bool active = false;
    RegOp current;
    unsigned wait = 0;
    unsigned gap = 0;
    uint64_t ctrl_cycles = 0;
    unsigned bring_up = 0;

    // Forced events
    uint32_t forces = 0;
    size_t next_event = 0;
    struct Timed {
        unsigned bit;
        uint64_t until;
        tb::Domain domain;
        bool reset;
        uint64_t late_mark = 0;      // stall: cycle from which no SRAM read may happen
        uint64_t reads_at_mark = 0;
    };

    std::vector<Timed> timed;
    bool fresh_pending = false;
    uint64_t segments_at_start = 0;
    uint64_t last_words = 0;
    uint64_t last_progress = 0;
    bool after_reset_read = false;
    uint64_t after_reset_deadline = 0;
    std::string after_reset_name;

    // Counters and words
    uint64_t total_words = 0;
    uint64_t sram_reads = 0;
    uint64_t final_word = 0;
    uint64_t done_word = 0;
    std::array<uint32_t, 12> counters{};
    unsigned counters_read = 0;
    unsigned final_count = 8;
    std::vector<std::string> notes;

    // Ethernet host and the port's register accesses
    std::unique_ptr<tb::EthHost> eth;
    std::vector<uint64_t> schedule_words;
    uint16_t next_seq = 0;
    bool synced = false;
    double sync_sent_us = -1e9;
    bool checks_done = false;
    uint64_t host_accesses = 0;
    double ctrl_release_us = -1;
    double poll_next_us = 0;
    double drain_start_us = 0;
    bool tx_in_reset = false;
    int first_cycle_domain = -1;        // Ethernet reset whose release waits for a request
    bool saw_reset_low = false;
    bool first_cycle_waiting = false;
    double first_cycle_sent_us = 0;

    // SRAM writes over the host port
    std::deque<SramWrite> sram_expected;
    std::map<uint32_t, uint64_t> sram_image;
    uint64_t sram_writes = 0;
    std::array<uint64_t, 2> half_reads{};

    // Event log
    bool log_started = false;
    size_t log_frames_seen = 0;
    size_t log_base = 0;                // frame count at the last LOG_START
    uint64_t lost = 0;                  // LOST of every OVERFLOW record
    uint32_t dropped = 0;
    uint64_t log_records = 0;
    bool gap_seen = false;
    double frame_wait_worst = 0;        // longest wait of a first record before its frame left
    std::map<std::array<uint64_t, 3>, unsigned> logged;   // lane, index, position
    std::array<bool, 4> has_last_key{};
    std::array<dpm::FetchKey, 4> last_key{};

    // Checkpoints of the current run against the resume model
    struct RingEntry {
        uint64_t position;
        dpm::StreamState stream;
        bool has_key;
        dpm::FetchKey key;
    };
    std::unique_ptr<dpm::Link8b10bResume> checkpoint_model;
    uint64_t checkpoint_origin = 0;
    std::map<uint64_t, dpm::Checkpoint> model_checkpoints;
    std::unique_ptr<dpm::LinkUhbrResume> uhbr_checkpoint_model;
    std::map<uint64_t, dpm::UhbrCheckpoint> uhbr_model_checkpoints;
    std::vector<RingEntry> ring;
    uint64_t checkpoints_compared = 0;
    uint64_t resume_points = 0;
    bool resume_found = false;
    bool run_start = false;
    bool streamed = false;              // the link reached STREAM since the core start
    bool plugged = false;               // the sink of sink plug is in
    bool fresh_first = false;           // next checkpoint is the first of a fresh stream
    uint64_t restart_checkpoint = 0;
    uint64_t stops = 0;
    uint64_t seek_cycles = 0;           // clk_sram cycles of prefetch seeks checked
    std::array<uint64_t, 2> path_changes{};   // changes of each side of the schedule path reset
    uint64_t marker_cycles = 0;         // core cycles of the marker delay checked
    uint64_t marker_misses = 0;
    bool seek_probe = false;
    uint64_t mark_changes = 0;          // changes of the lanes' mark copies, each checked
    std::array<uint64_t, 2> mark_answers{};   // mark loads answered void and live

    // Log across card clock stops
    struct StopLog {
        uint64_t received = 0;                     // words the card had received
        uint64_t last_position = 0;                // lane position of the last of them
        bool positioned = false;                   // known, the segment being modelled
        uint64_t segment = 0;                      // index of the segment after the stop
        unsigned old_rate = 1;                     // LINK_CFG.RATE before and after
        unsigned new_rate = 1;
        bool reported = false;                     // resume point seen
        uint64_t position = 0;                     // design's stop position
        uint64_t checkpoint = 0;
        bool has_key = false;                      // ring entry's fetch key
        dpm::FetchKey key;
        uint64_t origin = 0;                       // lane position of the run's stream start
        std::vector<dpm::EventRecord> records;     // model records of the run that stopped
        bool run_cleared = false;                  // the case had cleared RUN before the stop
        bool empty_half = false;                   // RUN then played a half with no event
        unsigned half = 0;                         // half that RUN played, and its generation
        unsigned gen = 0;
        bool has_point = false;                    // the resume model stopped with the design
        dpm::ResumePoint point;                    // its choice and the records the stop logged
        bool fresh = false;                        // the case expects no resume after it
        uint64_t log_stream = 0;                   // stream of the log that the run belongs to
        double clear_us = -1;                      // first RUN clear after the report, queued
        double clear_done_us = -1;                 // and answered
    };
    std::vector<StopLog> stop_logs;
    unsigned rate_code = 1;
    struct GapLog {
        host::Record gap;
        uint64_t order = 0;                        // records received before it
        std::vector<host::Record> listed;
        bool resumed = false;
        host::Record resume;
    };
    std::vector<GapLog> gap_logs;
    uint64_t resume_records = 0;
    std::vector<double> stream_start_us;           // first stream word of each segment at the card

    // CONFIRM0 to APPLIED3 read while the card clock was stopped
    struct StopCounts {
        size_t stop = 0;                           // index of the stop, 0 for the first
        double time_us = 0;
        std::array<uint32_t, 8> values{};
        unsigned answered = 0;
        bool late = false;                         // answered after the card clock returned
    };
    std::vector<StopCounts> stop_counts;

    // Register accesses that wait for a stopped link, case events that wait
    // for words of the next ALIGN with the card's alignment count when they
    // fell due, and the card rate after a stop
    std::vector<tb::CaseEvent> deferred;
    std::vector<std::pair<tb::CaseEvent, uint64_t>> align_waiting;
    int next_rate = -1;
    bool rearm_pending = false;
    bool rearm_saw_down = false;

    // Schedule registers as the case leaves them. Once the case clears RUN
    // the model's list and keys no longer describe the prefetch.
    bool run_cleared = false;
    unsigned run_half = 0;

    // Ring entries ahead of these had entered before the last RUN clear was
    // sent, or before its write was answered. The first are never used for
    // a resume, and the others may be.
    size_t stale_ring = 0;
    size_t settled_ring = 0;
    bool clear_pending = false;

    // Fresh streams begun in the log, each after a GAP record that no
    // RESUME record follows
    uint64_t log_streams = 0;
    size_t fresh_gaps = 0;
    std::map<uint64_t, std::map<std::array<uint64_t, 3>, unsigned>> earlier_logged;

    // Segment and lane position at which the case left the model
    uint64_t leave_segment = 0;
    uint64_t leave_position = 0;
    std::array<uint32_t, 2> half_count{};
    std::array<uint32_t, 2> half_gen{};

    // Lists that the case loads into a half under a generation of their
    // own, and the EVENT records of each, by lane in arrival order
    struct ListLoad {
        unsigned half = 0;
        int list = 0;
        bool from_zero = false;                    // RUN set on the half after a clear
        bool own = false;                          // the case's list, set running again
        std::array<bool, 4> started{};             // own list: lane past the cleared run's plays
        std::array<std::vector<host::Record>, 4> records;
        std::array<std::vector<uint64_t>, 4> streams;   // log stream of each record
    };
    std::vector<ListLoad> list_loads;

    // Switch to a half loaded while the other runs
    bool switch_seen = false;
    uint64_t switch_base = 0;

    // EVENT records by lane, index and position, and their place in the log
    std::map<std::array<uint64_t, 3>, host::Record> event_bits;
    std::map<std::array<uint64_t, 3>, uint64_t> event_order;

    // Training records of runs that a stop ended, NOT_REACHED of the
    // entries that the stop disarmed included, and those logged so far
    std::vector<dpm::EventRecord> stop_training;
    std::vector<host::Record> training_logged;
    bool run_armed = true;                         // the run's entries were armed

    // PHY on MDIO
    std::unique_ptr<tb::PhyModel> phy;

    // Table banks
    std::vector<unsigned> swap_banks;              // accepted swaps, in order
    std::vector<uint64_t> swap_words;              // bus word at each acceptance
    std::vector<uint64_t> swap_origins;            // lane position of that segment's stream start
    std::vector<bool> swap_stopped;                // accepted while the card clock was stopped
    std::vector<std::vector<uint32_t>> acks;       // swap acknowledgements
    std::array<int, 2> bank_set{{-1, -1}};         // table set of each bank, -1 for the case's tables
    std::deque<std::pair<uint64_t, int>> checkpoint_swaps;   // frame and set, for the checkpoint model
    int active_set = -1;                           // table set of the active bank
    size_t swaps_taken = 0;                        // swaps the core reported

    // Card clock at another rate than LINK_CFG at the start
    double card_start_ps = -1;
    bool start_rate_written = false;
    double start_rate_us = 0;

    // Training over LINK_CMD by the testbench as the host
    enum class HostTrain { Off, Align, Tps1, Tps2, Stream, Hold, Loss };
    HostTrain host_train = HostTrain::Off;
    bool card_locked = false;
    double train_next_us = 0;
    unsigned link_state = 0;

    // Clock-primitive controls against link control
    bool eclk_hold = false, gearing_hold = false, core_clock_run = false, link_up = false;
    double control_moved_us = -1;
    std::string control_moved;
    uint64_t lock_dips = 0;
    uint64_t dips_done = 0;
    double dip_width_ps = 0;

    void fail(const std::string &text)
    {
        ++failures;
        if (messages.size() < 40)
            messages.push_back(text);
    }
};

Runner *runner = nullptr;
bool core_running = false;
uint32_t link_cfg_written = 0x9;

double now_us()
{
    return static_cast<double>(Verilated::threadContextp()->time()) * 1e-9;
}

// Training records of the run that a stop ends: those of the model, and a
// NOT_REACHED for every entry armed in the run that had not fired
void stop_training()
{
    Runner &r = *runner;
    std::vector<bool> fired(r.c.train.size(), false);
    if (const std::vector<dpm::EventRecord> *records = r.check->records())
        for (const dpm::EventRecord &record : *records)
            if (record.point == dpm::TRAINING) {
                r.stop_training.push_back(record);
                if (record.index < fired.size())
                    fired[record.index] = true;
            }
    for (size_t i = 0; r.run_armed && i < r.c.train.size(); ++i) {
        if (fired[i])
            continue;
        const dpm::TrainEvent &entry = r.c.train[i];
        dpm::EventRecord record{};
        record.index = i;
        record.abs_pos = entry.offset;
        record.lane = entry.lane;
        record.point = dpm::TRAINING;
        record.mask = entry.mask;
        record.status = dpm::NOT_REACHED;
        r.stop_training.push_back(record);
    }
    r.run_armed = r.c.rearm;
}

}  // namespace

// ============================================================================
// Card clock, quarter by quarter
// ============================================================================
extern "C" int tb_card_quarter(double now, svBit *level, double *quarter, double *phase)
{
    Runner &r = *runner;
    if (!r.card_running) {
        if (r.card_restart_ps > 0 && now >= r.card_restart_ps) {
            if (r.next_rate >= 0) {
                r.card_hz = r.next_rate == 0 ? kCardRbrHz : kCardHz;
                r.quarter_ps = 1e12 / r.card_hz / 4;
                r.next_rate = -1;
                char text[96];
                std::snprintf(text, sizeof text, "card clock back at %.0f MHz at %.3f us", r.card_hz * 1e-6, now * 1e-6);
                r.notes.push_back(text);
            }
            r.card_running = true;
            r.card_restart_ps = 0;
            r.quarter_index = 0;
            r.transitions = 0;
            r.edge_x = r.edge_y = 0;
            r.edge_drift = 0;
            r.slip_reported = false;
        } else {
            *level = 0;
            *quarter = kStoppedPollPs;
            *phase = 0;
            return 0;
        }
    }

    // Stops happen at the end of a whole card clock period
    if (r.quarter_index == 0 && r.stop_requested) {
        r.stop_requested = false;
        r.card_running = false;
        r.card_restart_ps = now + r.stop_length_us * 1e6;
        Runner::StopLog stop;
        stop.received = r.check->words();
        stop.last_position = r.check->word_position(stop.received ? stop.received - 1 : 0);
        stop.positioned = r.check->modelled() && !r.check->waiting() && stop.received;
        stop.segment = r.check->segments();
        stop.old_rate = r.rate_code;
        stop.origin = r.check->origin();
        stop.fresh = r.check->expected() != tb::After::Resume;
        stop.log_stream = r.log_streams;
        r.stop_logs.push_back(stop);
        stop_training();
        r.card->clock_stopped();
        *level = 0;
        *quarter = kStoppedPollPs;
        *phase = 0;
        return 0;
    }

    if (r.quarter_index == 0) {
        const tb::Case &c = r.c;
        double t = now * 1e-6;   // us
        double position = std::fmod(t / c.card_ppm_period_us, 1.0);
        double triangle = position < 0.5 ? 4 * position - 1 : 3 - 4 * position;
        double ppm = c.card_ppm_offset + c.card_ppm_amplitude * triangle;
        r.quarter_ps = 1e12 / (r.card_hz * (1 + ppm * 1e-6)) / 4;
    }

    // Sample half a bit after the mean data edge
    double q = r.quarter_ps;
    double edge = r.transitions ? std::atan2(r.edge_y, r.edge_x) / (2 * kPi) * q : 0;
    double sample = std::fmod(edge + q / 2 + 2 * q, q);
    if (sample < 1e-3)
        sample = 1e-3;

    *level = r.quarter_index < 2;
    *quarter = q;
    *phase = sample;
    r.quarter_start = now;
    r.quarter_index = (r.quarter_index + 1) % 4;
    return 1;
}

// A reset of the output cells drops every pair at any phase, so an edge
// inside the eye counts only if the bus is not idle 8 words later.
extern "C" void tb_card_sample(unsigned int bits)
{
    Runner &r = *runner;
    r.card->sample(bits & 0xFFFFF);
    if (!r.eye_pending.empty() && r.card->samples() > r.eye_pending_sample + 64) {
        if (++r.eye_errors <= 4)
            r.fail(r.eye_pending);
        else
            ++r.failures;
        r.eye_pending.clear();
    }
}

extern "C" void tb_card_transition(double now)
{
    Runner &r = *runner;
    if (!r.card_running || now == r.last_transition)
        return;
    r.last_transition = now;
    double q = r.quarter_ps;
    double offset = std::fmod(now - r.quarter_start + q, q);
    double angle = 2 * kPi * offset / q;

    // Eye check against the tracked edge once it has settled
    if (r.transitions >= 64) {
        double mean = std::atan2(r.edge_y, r.edge_x);
        double distance = std::fabs(std::remainder(angle - mean, 2 * kPi)) / (2 * kPi) * q;
        r.eye_worst = std::max(r.eye_worst, distance);
        if (distance > q / 8 && r.eye_pending.empty()) {
            char text[128];
            std::snprintf(text, sizeof text, "card: data edge %.1f ps from the mean edge at %.3f us",
                          distance, now * 1e-6);
            r.eye_pending = text;
            r.eye_pending_sample = r.card->samples();
        }
    }
    double weight = r.transitions < 64 ? 1.0 / (r.transitions + 1) : 1.0 / 64;
    r.edge_x += weight * (std::cos(angle) - r.edge_x);
    r.edge_y += weight * (std::sin(angle) - r.edge_y);
    ++r.transitions;

    // The data must stay locked to the card clock. An edge that wanders a
    // quarter of a bit from where it settled means the source's clock does
    // not follow the card's, and a real card would slip bits.
    double mean = std::atan2(r.edge_y, r.edge_x);
    if (r.transitions > 64)
        r.edge_drift += std::remainder(mean - r.edge_previous, 2 * kPi);
    r.edge_previous = mean;
    if (!r.slip_reported && std::fabs(r.edge_drift) > kPi / 2) {
        r.slip_reported = true;
        char text[160];
        std::snprintf(text, sizeof text,
                      "card: data edges moved %.0f ps against the card clock by %.3f us, so the card would slip a bit",
                      r.edge_drift / (2 * kPi) * q, now * 1e-6);
        r.fail(text);
    }
}

// ============================================================================
// Oscillator, board reset, SRAM
// ============================================================================
extern "C" double tb_osc_half_period()
{
    return 1e12 / (kOscHz * (1 + runner->c.osc_ppm * 1e-6)) / 2;
}

extern "C" double tb_board_reset_time()
{
    return kBoardResetPs;
}

extern "C" long long tb_sram_word(unsigned int address)
{
    Runner &r = *runner;
    uint32_t a = static_cast<uint32_t>(address);
    uint32_t base = r.c.first_half * kHalfWords;
    if (!r.c.ethernet && a >= base && a - base < r.sram_words.size())
        return static_cast<long long>(r.sram_words[a - base]);
    // Unused words hold noise, so a read past the list shows as a mismatch
    uint64_t x = a * 0x9E3779B97F4A7C15ull;
    x ^= x >> 29;
    x *= 0xBF58476D1CE4E5B9ull;
    x ^= x >> 32;
    return static_cast<long long>(x & 0xFFFFFFFFFull);
}

// Over Ethernet the SRAM starts as noise, every write must be the next word
// of an accepted schedule write, and every read must return a written word.
extern "C" void tb_sram_event(int kind, unsigned int address, long long data)
{
    Runner &r = *runner;
    uint32_t a = static_cast<uint32_t>(address);
    uint64_t word = static_cast<uint64_t>(data);
    char text[160];
    if (kind == 0) {
        ++r.sram_reads;
        ++r.half_reads[a >> 19 & 1];
        if (r.eth->breakage == "readback" && r.sram_reads == 5)
            word ^= 1ull << 35;
        if (!r.c.ethernet) {
            uint32_t base = r.c.first_half * kHalfWords;
            if (a < base || a - base >= r.sram_words.size()) {
                std::snprintf(text, sizeof text, "sram: read of word %05X outside the schedule of %zu words", a,
                              r.sram_words.size());
                r.fail(text);
            }
            return;
        }
        auto found = r.sram_image.find(a);
        if (found == r.sram_image.end()) {
            std::snprintf(text, sizeof text, "sram: read of word %05X that no schedule write has written", a);
            r.fail(text);
        } else if (found->second != word) {
            std::snprintf(text, sizeof text, "sram: word %05X read as %09llX, written as %09llX", a,
                          static_cast<unsigned long long>(word), static_cast<unsigned long long>(found->second));
            r.fail(text);
        }
    } else if (kind == 1) {
        ++r.sram_writes;
        if (r.eth->breakage == "sram" && r.sram_writes == 3)
            word ^= 1;
        if (!r.c.ethernet) {
            std::snprintf(text, sizeof text, "sram: write to word %05X while the back door loads the schedule", a);
            r.fail(text);
            return;
        }
        if (r.sram_expected.empty() || r.sram_expected.front().address != a ||
            r.sram_expected.front().word != word) {
            if (r.sram_expected.empty())
                std::snprintf(text, sizeof text, "sram: write of %09llX to word %05X with no schedule write pending",
                              static_cast<unsigned long long>(word), a);
            else
                std::snprintf(text, sizeof text, "sram: write of %09llX to word %05X, expected %09llX to %05X",
                              static_cast<unsigned long long>(word), a,
                              static_cast<unsigned long long>(r.sram_expected.front().word),
                              r.sram_expected.front().address);
            r.fail(text);
            if (!r.sram_expected.empty() && r.sram_expected.front().address == a)
                r.sram_expected.pop_front();
            return;
        }
        r.sram_expected.pop_front();
        r.sram_image[a] = word;
    } else {
        r.fail("sram: ZZ asserted");
    }
}

// ============================================================================
// Control clock: back door, case events, stages
// ============================================================================
namespace {

void queue_read(uint32_t addr, std::function<void(uint32_t)> done, bool front = false)
{
    RegOp op;
    op.addr = addr;
    op.done = std::move(done);
    if (front)
        runner->queue.push_front(op);
    else
        runner->queue.push_back(op);
}

void queue_write(uint32_t addr, uint32_t data)
{
    RegOp op;
    op.write = true;
    op.addr = addr;
    op.data = data;
    runner->queue.push_back(op);
}

void expect_read(uint32_t addr, uint32_t value, uint32_t mask, const std::string &name)
{
    queue_read(addr, [=](uint32_t got) {
        if ((got & mask) != (value & mask)) {
            char text[128];
            std::snprintf(text, sizeof text, "register %s (0x%03X): expected %08X, got %08X", name.c_str(),
                          addr, value & mask, got & mask);
            runner->fail(text);
        }
    });
}

// ============================================================================
// Host requests over Ethernet
// ============================================================================
struct Sent {
    std::vector<uint8_t> payload;
    uint16_t seq = 0;
    uint8_t opcode = 0;
    host::Expect expect;
    std::function<void(const host::Response &)> done;
};

Sent last_sent;
Sent first_sent;        // request of the first cycle after an Ethernet reset

// A response that failed its checks may be short, so its words are read safely
uint32_t word_of(const host::Response &response, size_t index)
{
    return index < response.words.size() ? response.words[index] : 0;
}

bool cached(uint8_t status)
{
    return status != host::BAD_SEQ && status != host::BAD_VERSION;
}

// A response can come from the original and from a retransmission, so only
// the first one ends the access
void host_send(const std::vector<uint8_t> &payload, uint16_t seq, uint8_t opcode, const host::Expect &expect,
               std::function<void(const host::Response &)> done)
{
    auto finished = std::make_shared<bool>(false);
    auto once = [finished, done](const host::Response &response) {
        if (*finished)
            return;
        *finished = true;
        runner->active = false;
        if (done)
            done(response);
    };
    last_sent = {payload, seq, opcode, expect, once};
    runner->eth->send_request(payload, seq, opcode, expect, once);
}

// One request under the next sequence number, or under the given one
RegOp request_op(const host::Request &request, host::Expect expect,
                 std::function<void(const host::Response &)> done = nullptr, int seq = -1)
{
    RegOp op;
    op.send = [request, expect, done, seq]() mutable {
        Runner &r = *runner;
        uint16_t number = seq >= 0 ? static_cast<uint16_t>(seq) : r.next_seq;
        if (seq < 0 && cached(expect.status))
            ++r.next_seq;
        if (seq < 0)
            expect.expect = cached(expect.status) ? static_cast<uint16_t>(number + 1) : number;
        host_send(host::encode(request, number), number, request.opcode, expect, done);
    };
    return op;
}

host::Request make_request(uint8_t opcode, uint32_t arg = 0, std::vector<uint32_t> words = {})
{
    host::Request request;
    request.opcode = opcode;
    request.arg = arg;
    request.words = std::move(words);
    return request;
}

host::Expect expect_words(std::vector<uint32_t> data, uint8_t status = host::OK)
{
    host::Expect e;
    e.status = status;
    e.words = static_cast<unsigned>(data.size());
    e.check_words = !data.empty();
    e.data = std::move(data);
    return e;
}

host::Expect expect_status(uint8_t status, unsigned words = 0)
{
    host::Expect e;
    e.status = status;
    e.words = words;
    return e;
}

// The RUN clear of a stop's resumed run has taken effect
void run_clear_answered()
{
    for (Runner::StopLog &stop : runner->stop_logs)
        if (stop.clear_us >= 0 && stop.clear_done_us < 0)
            stop.clear_done_us = now_us();
}

// A checkpoint that enters the ring while a RUN clear is on its way may
// have been taken before or after the clear
std::function<void(const host::Response &)> run_clear_done(uint32_t addr, uint32_t value)
{
    if (addr != kRegSchedCtrl || (value & 1u))
        return nullptr;
    return [](const host::Response &) {
        Runner &r = *runner;
        r.clear_pending = false;
        r.settled_ring = std::max(r.settled_ring, r.ring.size());
        run_clear_answered();
    };
}

// Register accesses of the back door become REG_READ and REG_WRITE
void start_register_op(const RegOp &op)
{
    if (op.write) {
        request_op(make_request(host::REG_WRITE, op.addr, {op.data}), expect_status(host::OK),
                   run_clear_done(op.addr, op.data)).send();
        return;
    }
    auto done = op.done;
    request_op(make_request(host::REG_READ, 1u << 16 | op.addr), expect_status(host::OK, 1),
               [done](const host::Response &response) {
                   if (done)
                       done(word_of(response, 0));
               })
        .send();
}

void queue_op(const RegOp &op, bool front = false)
{
    if (front)
        runner->queue.push_front(op);
    else
        runner->queue.push_back(op);
}

// Model records that the bus has carried. The model plays one list, which
// the cases place in half 0.
uint64_t confirmed_events(unsigned half)
{
    Runner &r = *runner;
    const std::vector<dpm::EventRecord> *records = r.check->records();
    if (half != 0 || !records)
        return 0;
    uint64_t count = 0;
    for (const dpm::EventRecord &record : *records)
        if (record.point != dpm::TRAINING && r.check->record_word(record) < r.check->words())
            ++count;
    return count;
}

// SCHED_WRITE of the case's list into one half, in requests of up to 121
// events. A refused write sends its first request only.
void queue_sched_write(unsigned half, uint8_t status, bool unconfirmed, int list = -1)
{
    Runner &r = *runner;
    auto words = std::make_shared<std::vector<uint64_t>>(list < 0 ? r.schedule_words
                                                                   : dpm::schedule_words(r.c.lists[list]));
    size_t events = words->size() / 2;
    std::vector<RegOp> ops;
    for (size_t first = 0; first < events; first += host::kMaxEvents) {
        size_t count = std::min<size_t>(host::kMaxEvents, events - first);
        uint32_t event = static_cast<uint32_t>(half * kHalfEvents + first);
        host::Request request = make_request(host::SCHED_WRITE, event, host::sched_payload(*words, first, count));
        RegOp op;
        op.send = [request, status, unconfirmed, half, event, first, count, words]() {
            Runner &run = *runner;
            uint16_t seq = run.next_seq++;
            if (status == host::OK)
                for (size_t i = 0; i < 2 * count; ++i)
                    run.sram_expected.push_back({2 * event + static_cast<uint32_t>(i), (*words)[2 * first + i], seq});
            host::Expect e = expect_status(status);
            e.expect = static_cast<uint16_t>(seq + 1);
            double sent_us = now_us();
            host_send(host::encode(request, seq), seq, host::SCHED_WRITE, e,
                      [seq, half, unconfirmed, sent_us](const host::Response &response) {
                          Runner &rr = *runner;
                          if (rr.eth->breakage == "early")
                              rr.sram_expected.push_back({0, 0, seq});
                          size_t left = 0;
                          for (const SramWrite &w : rr.sram_expected)
                              left += w.seq == seq;
                          if (left && response.status == host::OK)
                              rr.fail("SCHED_WRITE SEQ " + std::to_string(seq) + " answered with " +
                                      std::to_string(left) + " SRAM words not yet written");
                          if (left)
                              rr.sram_expected.erase(std::remove_if(rr.sram_expected.begin(), rr.sram_expected.end(),
                                                                    [seq](const SramWrite &w) { return w.seq == seq; }),
                                                     rr.sram_expected.end());
                          uint64_t fetched = rr.half_reads[half] / 2;
                          uint64_t confirmed = confirmed_events(half);
                          char text[200];
                          std::snprintf(text, sizeof text,
                                        "SCHED_WRITE half %u at word %llu (%.1f to %.1f us): %s, %llu events "
                                        "fetched from the half, %llu confirmed",
                                        half, static_cast<unsigned long long>(rr.check->words()), sent_us,
                                        response.time_us, host::status_name(response.status),
                                        static_cast<unsigned long long>(fetched),
                                        static_cast<unsigned long long>(confirmed));
                          rr.notes.push_back(text);
                          if (unconfirmed && fetched <= confirmed)
                              rr.fail(std::string("case: ") + text + ", so no event of the half is unconfirmed");
                      });
        };
        ops.push_back(op);
        if (status != host::OK)
            break;
    }
    for (const RegOp &op : ops)
        queue_op(op);
}

// Reads a register until its masked value matches
void queue_poll(uint32_t addr, uint32_t value, uint32_t mask, double start_us, bool front = false)
{
    RegOp op = request_op(make_request(host::REG_READ, 1u << 16 | addr), expect_status(host::OK, 1),
                          [addr, value, mask, start_us](const host::Response &response) {
                              Runner &r = *runner;
                              if ((word_of(response, 0) & mask) == (value & mask))
                                  return;
                              if (now_us() > start_us + kPollLimitUs) {
                                  char text[128];
                                  std::snprintf(text, sizeof text,
                                                "register 0x%03X still %08X after %.0f us of polling for %08X", addr,
                                                word_of(response, 0) & mask, kPollLimitUs, value & mask);
                                  r.fail(text);
                                  return;
                              }
                              r.poll_next_us = now_us() + kPollUs;
                              queue_poll(addr, value, mask, start_us, true);
                          });
    queue_op(op, front);
}

// ============================================================================
// Table banks
// ============================================================================
// Both banks start with the case's table set. A table event can name
// another set, and the model takes the set of the bank that the core swaps
// to at the frame where the core takes it.
void queue_table_write(unsigned bank, uint8_t status, int set)
{
    Runner &r = *runner;
    const dpm::Tables &tables = set < 0 ? r.c.tables : r.c.table_sets[set];
    if (status == host::OK)
        r.bank_set[bank] = set;
    std::vector<uint32_t> words = host::bank_words(tables);
    for (unsigned offset = 0; offset < host::kBankWords; offset += host::kMaxTableWords) {
        unsigned count = std::min(host::kMaxTableWords, host::kBankWords - offset);
        std::vector<uint32_t> part(words.begin() + offset, words.begin() + offset + count);
        queue_op(request_op(make_request(host::TABLE_WRITE, bank << 16 | offset, part), expect_status(status)));
        if (status != host::OK)
            break;
    }
}

// One word of a bank, as the bank image holds it or with bits changed. The
// answer names the word, so a refusal at one offset is told from another.
void queue_table_word(unsigned bank, unsigned offset, uint8_t status, uint32_t flip)
{
    Runner &r = *runner;
    int set = r.bank_set[bank];
    const dpm::Tables &tables = set < 0 ? r.c.tables : r.c.table_sets[set];
    uint32_t word = host::bank_words(tables)[offset] ^ flip;
    queue_op(request_op(make_request(host::TABLE_WRITE, bank << 16 | offset, {word}), expect_status(status),
                        [bank, offset, status](const host::Response &response) {
                            if (response.status == status)
                                return;
                            char text[160];
                            std::snprintf(text, sizeof text,
                                          "TABLE_WRITE of bank %u offset %u at %.1f us: expected %s, got %s", bank,
                                          offset, now_us(), host::status_name(status),
                                          host::status_name(response.status));
                            runner->fail(text);
                        }));
}

void queue_swap(unsigned bank, uint8_t status)
{
    queue_op(request_op(make_request(host::BANK_SWAP, bank), expect_status(status),
                        [bank, status](const host::Response &response) {
                            Runner &r = *runner;
                            if (status == host::OK && response.status == host::OK) {
                                r.swap_banks.push_back(bank);
                                r.swap_words.push_back(r.check->words());
                                r.swap_origins.push_back(r.check->origin());
                                r.swap_stopped.push_back(!r.check->comparing());
                            }
                        }));
}

// BANK_STATUS word 0 must match, and words 1 to 3 must be those of the last
// acknowledgement
void check_bank_status(const host::Response &response, uint32_t value, uint32_t mask)
{
    Runner &r = *runner;
    char text[160];
    if ((word_of(response, 0) & mask) != (value & mask)) {
        std::snprintf(text, sizeof text, "BANK_STATUS word 0: expected %08X, got %08X", value & mask,
                      word_of(response, 0) & mask);
        r.fail(text);
    }
    std::vector<uint32_t> last = r.acks.empty() ? std::vector<uint32_t>(4, 0) : r.acks.back();
    for (unsigned i = 1; i < 4; ++i)
        if (word_of(response, i) != last[i]) {
            std::snprintf(text, sizeof text, "BANK_STATUS word %u: %08X, the last acknowledgement %08X", i,
                          word_of(response, i), last[i]);
            r.fail(text);
        }
}

void queue_bank_status(uint32_t value, uint32_t mask, bool poll, double start_us, bool front = false)
{
    queue_op(request_op(make_request(host::BANK_STATUS), expect_status(host::OK, 4),
                        [value, mask, poll, start_us](const host::Response &response) {
                            Runner &r = *runner;
                            bool match = (word_of(response, 0) & mask) == (value & mask);
                            if (!poll || match) {
                                check_bank_status(response, value, mask);
                                return;
                            }
                            if (now_us() > start_us + kPollLimitUs) {
                                r.fail("BANK_STATUS word 0 never matched in " +
                                       std::to_string(static_cast<int>(kPollLimitUs)) + " us of polling");
                                return;
                            }
                            r.poll_next_us = now_us() + kPollUs;
                            queue_bank_status(value, mask, poll, start_us, true);
                        }),
             front);
}

// A swap acknowledgement carries the bank status after the swap. The swap
// is taken at a frame start shortly after it was accepted, and with FEC off
// a frame is V_TOTAL x LINE_SYMS slots of the stream.
void swap_acknowledged(const host::LogFrame &frame)
{
    Runner &r = *runner;
    size_t index = r.acks.size();
    r.acks.push_back(frame.status);
    char text[200];
    if (index >= r.swap_banks.size()) {
        r.fail("log: swap acknowledgement with no accepted swap");
        return;
    }
    const dpm::LinkConfig &config = r.c.config;
    uint64_t stream_word = config.tps1_len + config.tps2_len;
    uint64_t frame_slots = static_cast<uint64_t>(r.c.tables.v_total) * r.c.tables.line_syms;
    // A swap accepted while the card clock was stopped is taken after the
    // restart, which continues the frame count of its checkpoint
    uint64_t word = r.swap_words[index];
    uint64_t accepted = word > stream_word ? (word - stream_word) * 4 : 0;
    accepted = r.swap_stopped[index] ? r.check->origin() / frame_slots
                                     : (r.swap_origins[index] + accepted) / frame_slots;
    uint32_t taken = frame.status[3];
    bool early = r.swap_stopped[index] ? taken < accepted : taken + 1 < accepted;
    if ((frame.status[0] & 0x101) != r.swap_banks[index] || frame.status[1] != index + 1 || frame.status[2] == 0 ||
        (!config.fec && (early || taken > accepted + 2))) {
        std::snprintf(text, sizeof text,
                      "log: swap acknowledgement %08X %08X %08X %08X for the swap to bank %u accepted in frame "
                      "%llu", frame.status[0], frame.status[1], frame.status[2], frame.status[3],
                      r.swap_banks[index], static_cast<unsigned long long>(accepted));
        r.fail(text);
    }
    std::snprintf(text, sizeof text, "swap to bank %u accepted at word %llu (frame %llu), taken at frame %u",
                  r.swap_banks[index], static_cast<unsigned long long>(word),
                  static_cast<unsigned long long>(accepted), taken);
    r.notes.push_back(text);
}

// ============================================================================
// Protocol checks ahead of the configuration
// ============================================================================
// The register bus shows how often the port executed a request, so a
// duplicate that runs again is seen as extra accesses.
void check_accesses(uint64_t before, uint64_t added, const std::string &what)
{
    Runner &r = *runner;
    uint64_t got = r.host_accesses - before;
    if (got != added)
        r.fail(what + ": " + std::to_string(got) + " register accesses by the host port, expected " +
               std::to_string(added));
}

RegOp mark_op(std::function<void()> action)
{
    RegOp op;
    op.send = [action]() {
        runner->active = false;
        action();
    };
    return op;
}

void queue_host_checks()
{
    auto base = std::make_shared<uint64_t>(0);
    auto first = std::make_shared<std::vector<uint8_t>>();
    auto mark = [base]() { queue_op(mark_op([base]() { *base = runner->host_accesses; })); };
    auto accesses = [base](uint64_t added, const std::string &what) {
        queue_op(mark_op([base, added, what]() { check_accesses(*base, added, what); }));
    };

    // ARP reply ahead of the response to the NOP behind it
    queue_op(mark_op([]() { runner->eth->send_arp_request(runner->eth->port_ip); }));
    queue_op(request_op(make_request(host::NOP), expect_status(host::OK), [](const host::Response &) {
        if (runner->eth->arp_replies != 1)
            runner->fail("host: " + std::to_string(runner->eth->arp_replies) + " ARP replies, expected 1");
    }));

    // Reset values and multi-word access. The port may hold its own address
    // registers itself, so their read is not counted on the register bus.
    queue_op(request_op(make_request(host::REG_READ, 3u << 16 | kRegHostMac),
                        expect_words({0x00000244, 0x50000001, 0xC0A8010A})));
    mark();
    queue_op(request_op(make_request(host::REG_READ, 1u << 16 | kRegId), expect_words({kIdValue})));
    queue_op(request_op(make_request(host::REG_WRITE, kRegSkew0, {0xFFFF0123, 0x00000456, 0x000007FF, 0}),
                        expect_status(host::OK)));
    queue_op(request_op(make_request(host::REG_READ, 4u << 16 | kRegSkew0), expect_words({0x123, 0x456, 0x7FF, 0}),
                        [first](const host::Response &response) { *first = response.payload; }));
    accesses(1 + 4 + 4, "reads and writes");

    // Retransmission after the response: answered from the cache
    mark();
    queue_op(mark_op([first]() {
        if (runner->eth->breakage == "twice")
            ++runner->host_accesses;
        runner->active = true;
        host::Expect e = last_sent.expect;
        e.same_as = *first;
        host_send(last_sent.payload, last_sent.seq, last_sent.opcode, e, nullptr);
    }));
    accesses(0, "retransmitted REG_READ");

    // Copy right behind its original: one execution, two equal responses
    mark();
    queue_op(mark_op([]() {
        Runner &run = *runner;
        run.active = true;
        uint16_t seq = run.next_seq++;
        host::Expect e = expect_words({1024, 256, 256});
        e.expect = static_cast<uint16_t>(seq + 1);
        std::vector<uint8_t> payload = host::encode(make_request(host::REG_READ, 3u << 16 | kRegAlignLen), seq);
        auto response = std::make_shared<std::vector<uint8_t>>();
        run.eth->send_request(payload, seq, host::REG_READ, e,
                              [response](const host::Response &got) { *response = got.payload; });
        run.eth->send_request(payload, seq, host::REG_READ, e, [response](const host::Response &got) {
            runner->active = false;
            if (got.payload != *response)
                runner->fail("host: copy right behind its original got another response");
        });
    }));
    accesses(3, "REG_READ and its copy right behind");

    // Out of window: nothing executed, EXPECT names the next SEQ
    mark();
    queue_op(mark_op([]() {
        Runner &run = *runner;
        uint16_t last = static_cast<uint16_t>(run.next_seq - 1);
        host::Expect e = expect_status(host::BAD_SEQ);
        e.expect = run.next_seq;
        queue_op(request_op(make_request(host::REG_WRITE, kRegSkew0, {0x11}), e, nullptr, (last - 1) & 0xFFFF), true);
        queue_op(request_op(make_request(host::REG_READ, 2u << 16 | kRegSkew0), e, nullptr, last), true);
        queue_op(request_op(make_request(host::REG_WRITE, kRegSkew0, {0x22}), e, nullptr, (last + 2) & 0xFFFF), true);
        host::Request old = make_request(host::REG_WRITE, kRegSkew0, {0x33});
        old.version = 2;
        host::Expect v = expect_status(host::BAD_VERSION);
        v.expect = run.next_seq;
        queue_op(request_op(old, v, nullptr, run.next_seq), true);
    }));
    accesses(0, "BAD_SEQ and BAD_VERSION requests");

    // Cached refusals take a sequence number and touch no register
    mark();
    queue_op(request_op(make_request(0x0A), expect_status(host::BAD_OPCODE)));
    queue_op(request_op(make_request(host::REG_READ, 4u << 16 | 0xFFE), expect_status(host::BAD_ADDRESS)));
    queue_op(request_op(make_request(host::REG_READ, kRegId), expect_status(host::BAD_LENGTH)));
    queue_op(request_op(make_request(host::REG_WRITE, kRegSkew0), expect_status(host::BAD_LENGTH)));
    accesses(0, "BAD_OPCODE, BAD_ADDRESS and BAD_LENGTH requests");

    // Limits of the operations, none of which may write anything
    mark();
    queue_op(request_op(make_request(host::REG_READ, 256u << 16), expect_status(host::OK, 256),
                        [](const host::Response &response) {
                            if (word_of(response, 0) != kIdValue || word_of(response, 0x0FF) != 0 ||
                                word_of(response, kRegHostMac + 2) != 0xC0A8010A)
                                runner->fail("host: 256-word REG_READ from 0x000 does not hold ID, HOST_IP and "
                                             "zero at unused 0x0FF");
                        }));
    queue_op(request_op(make_request(host::REG_READ, 257u << 16), expect_status(host::BAD_LENGTH)));
    queue_op(request_op(make_request(host::REG_WRITE, 0xFFF, {0, 0}), expect_status(host::BAD_ADDRESS)));
    host::Request mislabelled = make_request(host::REG_WRITE, kRegSkew0, {0x66});
    queue_op(mark_op([mislabelled]() {
        Runner &run = *runner;
        run.active = true;
        uint16_t seq = run.next_seq++;
        std::vector<uint8_t> payload = host::encode(mislabelled, seq);
        payload[7] = 8;
        host::Expect e = expect_status(host::BAD_LENGTH);
        e.expect = static_cast<uint16_t>(seq + 1);
        host_send(payload, seq, host::REG_WRITE, e, nullptr);
    }));
    std::vector<uint32_t> two_events(6, 0);
    queue_op(request_op(make_request(host::SCHED_WRITE, kHalfEvents - 1, two_events),
                        expect_status(host::BAD_ADDRESS)));
    queue_op(request_op(make_request(host::SCHED_WRITE, 0, {0, 0}), expect_status(host::BAD_LENGTH)));
    queue_op(request_op(make_request(host::TABLE_WRITE, 1u << 16 | 1022, {0, 0, 0}), expect_status(host::BAD_ADDRESS)));
    accesses(256 - 3, "operation limits");

    // Frames that the port must drop, then the same SEQ still executes
    mark();
    queue_op(mark_op([]() {
        Runner &run = *runner;
        std::vector<uint8_t> payload = host::encode(make_request(host::REG_WRITE, kRegSkew0, {0x55}), run.next_seq);
        run.eth->send_unanswered(payload, false);
        run.eth->send_unanswered(payload, true, 0xC0A80163);
    }));
    queue_op(request_op(make_request(host::REG_READ, 2u << 16 | 0x100), expect_words({0, 0})));
    queue_op(request_op(make_request(host::REG_READ, 1u << 16 | kRegSkew0), expect_words({0x123})));
    accesses(3, "dropped frames");
}

// ============================================================================
// Event log against the model
// ============================================================================
std::string record_text(const dpm::EventRecord &record)
{
    char text[128];
    std::snprintf(text, sizeof text, "lane %u index %llu position %llu point %u status %u", record.lane,
                  static_cast<unsigned long long>(record.index), static_cast<unsigned long long>(record.abs_pos),
                  record.point, record.status);
    return text;
}

// EVENT record of a model record, with TIME left zero
host::Record expected_record(const dpm::EventRecord &record, unsigned half, uint8_t gen)
{
    host::Record expected;
    host::put_bits(expected, 127, 125, 0);
    host::put_bits(expected, 124, 122, record.status);
    host::put_bits(expected, 121, 120, record.lane);
    host::put_bits(expected, 119, 117, record.point);
    host::put_bits(expected, 116, 107, record.mask);
    host::put_bits(expected, 106, 91, record.tag);
    host::put_bits(expected, 90, 72, record.index);
    host::put_bits(expected, 71, 71, half);
    host::put_bits(expected, 70, 63, gen);
    host::put_bits(expected, 62, 15, record.abs_pos);
    return expected;
}

// TIME counts microseconds since the control reset release, so a record
// received now was stamped shortly before
void check_record_time(const host::Record &record, double received_us)
{
    Runner &r = *runner;
    if (r.ctrl_release_us < 0) {
        r.fail("log: record received with no control reset release seen");
        return;
    }
    uint32_t now = static_cast<uint32_t>(received_us - r.ctrl_release_us) & 0x7FFF;
    uint32_t age = (now - record.bits(14, 0)) & 0x7FFF;
    if (age > kTimeSlackUs)
        r.fail("log: record " + record.hex() + " received at timestamp " + std::to_string(now) + " us carries TIME " +
               std::to_string(record.bits(14, 0)));
}

// A model record is due at the bus word that carries it, and a LATE or
// MALFORMED record placed before the segment's origin at its first word
uint64_t due_word(const dpm::EventRecord &record)
{
    Runner &r = *runner;
    return record.abs_pos < r.check->origin() ? 0 : r.check->record_word(record);
}

// Fields of two records with TYPE and TIME left out
bool same_event(const host::Record &a, const host::Record &b)
{
    return (a.words[0] & 0x1FFFFFFF) == (b.words[0] & 0x1FFFFFFF) && a.words[1] == b.words[1] &&
           a.words[2] == b.words[2] && (a.words[3] & ~0x7FFFu) == (b.words[3] & ~0x7FFFu);
}

// Records of a stopped run that its stop logged: those of the resume
// model once it stopped with the design, or else every record of the run
const std::vector<dpm::EventRecord> &stop_logged(const Runner::StopLog &stop)
{
    return stop.has_point ? stop.point.logged : stop.records;
}

// Model record of a logged event, from the current run or a run that a
// clock stop ended, because the drain's records can arrive after the restart
const dpm::EventRecord *model_record(unsigned lane, uint64_t index, uint64_t position, bool *current)
{
    Runner &r = *runner;
    auto same = [&](const dpm::EventRecord &candidate) {
        return candidate.point != dpm::TRAINING && candidate.lane == lane && candidate.index == index &&
               candidate.abs_pos == position;
    };
    *current = true;
    if (const std::vector<dpm::EventRecord> *records = r.check->records())
        for (const dpm::EventRecord &candidate : *records)
            if (same(candidate))
                return &candidate;
    *current = false;
    for (auto stop = r.stop_logs.rbegin(); stop != r.stop_logs.rend(); ++stop)
        for (const dpm::EventRecord &candidate : stop_logged(*stop))
            if (same(candidate))
                return &candidate;
    return nullptr;
}

// Bus word after ALIGN of a record's slot in the run that a stop ended
uint64_t stop_record_word(const Runner::StopLog &stop, const dpm::EventRecord &record)
{
    const dpm::LinkConfig &config = runner->c.config;
    uint64_t stream = 4ull * (config.align_len + config.tps1_len + config.tps2_len);
    uint64_t symbol = stream + record.abs_pos - stop.origin + config.skew[record.lane];
    return symbol / 4 - config.align_len;
}

// A training record must be one of the model's training records of a run,
// or the NOT_REACHED of an entry that a stop disarmed, and is logged once
void training_record(const host::Record &record, double received_us)
{
    Runner &r = *runner;
    if (r.eth->breakage == "training")
        return;
    std::vector<dpm::EventRecord> expected = r.stop_training;
    if (const std::vector<dpm::EventRecord> *records = r.check->records())
        for (const dpm::EventRecord &candidate : *records)
            if (candidate.point == dpm::TRAINING)
                expected.push_back(candidate);
    unsigned uses = 0;
    for (const host::Record &logged : r.training_logged)
        uses += same_event(logged, record);
    unsigned matches = 0;
    for (const dpm::EventRecord &candidate : expected) {
        host::Record built = expected_record(candidate, 0, 0);
        matches += same_event(built, record);
    }
    check_record_time(record, received_us);
    if (uses >= matches)
        r.fail("log: training record " + record.hex() + (matches ? " logged once more than" : " matches none of") +
               " the model's training records");
    r.training_logged.push_back(record);
}

bool list_tail_record(const host::Record &record, double received_us);

void event_record(const host::Record &record, double received_us)
{
    if (record.bits(119, 117) == dpm::TRAINING) {
        training_record(record, received_us);
        return;
    }
    Runner &r = *runner;
    unsigned lane = record.bits(121, 120);
    uint64_t index = record.bits(90, 72);
    uint64_t position = record.wide(62, 15);

    // Fresh stream after a stop that the case expects no resume of
    size_t gaps = r.gap_logs.size();
    if (gaps > r.fresh_gaps && !r.gap_logs.back().resumed && gaps <= r.stop_logs.size() &&
        r.stop_logs[gaps - 1].fresh) {
        r.fresh_gaps = gaps;
        r.earlier_logged[r.log_streams].swap(r.logged);
        ++r.log_streams;
        r.logged.clear();
        r.has_last_key = {};
    }

    for (Runner::ListLoad &load : r.list_loads)
        if (record.bits(71, 71) == load.half && record.bits(70, 63) == r.c.lists[load.list].gen) {
            // Plays of the cleared run come first on each lane
            if (load.own && !load.started[lane]) {
                const dpm::Schedule &list = r.c.lists[load.list];
                auto first = std::find_if(list.events.begin(), list.events.end(),
                                          [lane](const dpm::Event &event) { return event.lane == lane; });
                if (first == list.events.end() || index != static_cast<uint64_t>(first - list.events.begin()) ||
                    position != first->pos)
                    continue;
                load.started[lane] = true;
            }
            check_record_time(record, received_us);
            load.records[lane].push_back(record);
            load.streams[lane].push_back(r.log_streams);
            if (r.verbose)
                std::printf("list record lane %u index %llu position %llu status %u at %.1f us\n", lane,
                            static_cast<unsigned long long>(index), static_cast<unsigned long long>(position),
                            record.bits(124, 122), received_us);
            return;
        }
    bool current = false;
    const dpm::EventRecord *match = model_record(lane, index, position, &current);
    r.event_bits[{lane, index, position}] = record;
    r.event_order.emplace(std::array<uint64_t, 3>{lane, index, position}, r.log_records);
    if (!match && list_tail_record(record, received_us))
        return;
    if (!match) {
        char text[160];
        std::snprintf(text, sizeof text, "log: EVENT record %s (lane %u, index %llu, position %llu) matches no "
                      "scheduled event", record.hex().c_str(), lane, static_cast<unsigned long long>(index),
                      static_cast<unsigned long long>(position));
        r.fail(text);
        return;
    }
    // A half loaded while the other runs takes over at an iteration end,
    // at the same position on every lane
    unsigned half = 0;
    if (r.c.reload) {
        half = record.bits(71, 71);
        uint64_t base = position - position % r.c.schedule.period;
        if (half && !r.switch_seen) {
            r.switch_seen = true;
            r.switch_base = base;
            r.notes.push_back("log: half 1 from position " + std::to_string(base));
        }
        if (r.switch_seen && (half == 1) != (position >= r.switch_base))
            r.fail("log: EVENT record for " + record_text(*match) + " from half " + std::to_string(half) +
                   ", the switch took effect at " + std::to_string(r.switch_base));
    }
    uint8_t gen = half ? r.c.gen1 : r.c.schedule.gen;
    if (r.eth->breakage == "generation")
        ++gen;
    host::Record expected = expected_record(*match, half, gen);
    host::put_bits(expected, 14, 0, record.bits(14, 0));
    if (!(expected == record))
        r.fail("log: EVENT record " + record.hex() + ", expected " + expected.hex() + " for " + record_text(*match));
    check_record_time(record, received_us);
    if (++r.logged[{lane, index, position}] > 1)
        r.fail("log: second EVENT record for " + record_text(*match));
    if (current && r.check->resumes() > r.resume_records)
        r.fail("log: EVENT record for " + record_text(*match) + " of a resumed run ahead of its RESUME record");

    // Records of a lane come in fetch order
    dpm::FetchKey key{match->iteration, match->index};
    if (r.has_last_key[lane] && !(r.last_key[lane] < key))
        r.fail("log: EVENT record for " + record_text(*match) + " after a later event of its lane in fetch order");
    r.has_last_key[lane] = true;
    r.last_key[lane] = key;
}

// RESUME: the rate after the relock, the restart checkpoint and the fetch
// key at which the prefetch restarted, as the ring entry and the resume
// model hold them. The cases play one list from half 0.
void check_stop_resume(size_t stop_index, const host::Record &record)
{
    Runner &r = *runner;
    if (stop_index >= r.stop_logs.size() || !r.stop_logs[stop_index].reported) {
        r.fail("log: RESUME record " + record.hex() + " before the design reported its resume point");
        return;
    }
    const Runner::StopLog &stop = r.stop_logs[stop_index];
    uint64_t iteration = record.wide(122, 91);
    uint64_t index = record.bits(90, 72);
    bool zero_key = iteration == 0 && index == 0;
    bool key_ok = !stop.has_key || (iteration == stop.key.iteration && index == stop.key.index);

    // A half with no event leaves the checkpoint without a key
    bool no_key = stop.run_cleared && stop.empty_half;

    // A RUN clear after the report leaves the record without a key when it
    // takes effect before the record is built, which happens a few words
    // before the card sees the resumed run's first stream word. A clear
    // answered kClearSlackUs ahead of that word was made before the build,
    // and one queued kClearSlackUs after it was made after, so a clear in
    // between may give either key.
    double first_us = stop.segment < r.stream_start_us.size() ? r.stream_start_us[stop.segment] : -1;
    bool cleared_before = stop.clear_done_us >= 0 && first_us >= 0 && stop.clear_done_us + kClearSlackUs <= first_us;
    bool cleared_near = stop.clear_us >= 0 && !cleared_before && (first_us < 0 || stop.clear_us < first_us + kClearSlackUs);
    if (no_key || cleared_before)
        key_ok = zero_key;
    else if (cleared_near)
        key_ok = key_ok || zero_key;

    if (record.bits(124, 123) != stop.new_rate || record.wide(62, 15) != stop.checkpoint || !key_ok ||
        record.bits(71, 71) != stop.half || record.bits(70, 63) != stop.gen) {
        std::string ring_key = stop.has_key ? std::to_string(stop.key.iteration) + "/" + std::to_string(stop.key.index)
                                            : std::string("any");
        char cleared[160];
        std::snprintf(cleared, sizeof cleared, "0/0 (RUN was cleared at %.2f us and the clear answered at %.2f us, "
                      "ahead of the resumed run's first stream word at %.2f us)", stop.clear_us, stop.clear_done_us,
                      first_us);
        std::string key = no_key ? "0/0 (half " + std::to_string(stop.half) + " is empty, so the checkpoint holds no key)"
                        : cleared_before ? std::string(cleared)
                        : cleared_near   ? ring_key + " or 0/0 (RUN was cleared near the resumed run's first stream word)"
                                         : ring_key;
        char text[480];
        std::snprintf(text, sizeof text, "log: RESUME record %s (ITERATION %llu, INDEX %llu, HALF %u), expected rate "
                      "%u, restart position %llu, key %s, half %u and generation %u", record.hex().c_str(),
                      static_cast<unsigned long long>(iteration), static_cast<unsigned long long>(index),
                      record.bits(71, 71), stop.new_rate, static_cast<unsigned long long>(stop.checkpoint),
                      key.c_str(), stop.half, stop.gen);
        r.fail(text);
    }

    // The resume model plays the case's list from half 0
    if (!stop.has_point || stop.run_cleared)
        return;
    std::array<uint8_t, 16> bytes = dpm::resume_record(stop.point, stop.new_rate, 0, r.c.schedule.gen);
    host::Record expected;
    for (unsigned word = 0; word < 4; ++word)
        expected.words[word] = static_cast<uint32_t>(bytes[4 * word]) << 24 | bytes[4 * word + 1] << 16 |
                               bytes[4 * word + 2] << 8 | bytes[4 * word + 3];
    host::put_bits(expected, 14, 0, record.bits(14, 0));
    if (cleared_before || (cleared_near && zero_key)) {
        host::put_bits(expected, 122, 91, 0);
        host::put_bits(expected, 90, 72, 0);
    }
    if (!(expected == record))
        r.fail("log: RESUME record " + record.hex() + ", the resume model's is " + expected.hex());
}

// GAP, UNCERTAIN and RESUME records of every stop. A logged event whose
// word the card still held, or read after the card clock stopped, never
// reached the sink and must be listed. Every listed event must lie in the
// last 24 words read, which end at or after the last word that the card
// received.
void check_stop_logs()
{
    Runner &r = *runner;
    if (r.resume_records != r.check->resumes())
        r.fail("log: " + std::to_string(r.resume_records) + " RESUME records for " +
               std::to_string(r.check->resumes()) + " resumed runs");
    for (size_t i = 0; i < r.stop_logs.size(); ++i) {
        const Runner::StopLog &stop = r.stop_logs[i];
        std::string name = "stop " + std::to_string(i + 1);
        if (i >= r.gap_logs.size()) {
            r.fail("log: no GAP record for " + name);
            continue;
        }
        const Runner::GapLog &gap = r.gap_logs[i];
        const host::Record &g = gap.gap;
        unsigned uncertain = g.bits(119, 112);
        unsigned listed = g.bits(111, 104);
        if (g.bits(124, 123) != 0 || g.bits(122, 121) != stop.old_rate || g.bits(120, 120) != 0 ||
            g.wide(103, 63) != 0 || (stop.reported && g.wide(62, 15) != stop.position))
            r.fail("log: GAP record " + g.hex() + " of " + name + ", expected CAUSE 0, rate " +
                   std::to_string(stop.old_rate) + " and STOP_POS " + std::to_string(stop.position));
        if (listed != gap.listed.size() || listed != std::min(uncertain, 32u))
            r.fail("log: GAP record of " + name + " has UNCERTAIN " + std::to_string(uncertain) + " and LISTED " +
                   std::to_string(listed) + ", followed by " + std::to_string(gap.listed.size()) +
                   " UNCERTAIN records");
        if (!gap.resumed && r.check->resumes() > i)
            r.fail("log: no RESUME record after " + name);

        // RESUME TIME against the card's first stream word of the resumed segment
        if (gap.resumed) {
            const host::Record &record = gap.resume;
            if (stop.segment >= r.stream_start_us.size() || r.stream_start_us[stop.segment] < 0) {
                r.fail("log: RESUME record " + record.hex() + " of " + name + " with no resumed stream seen");
            } else {
                uint32_t seen = static_cast<uint32_t>(r.stream_start_us[stop.segment] - r.ctrl_release_us) & 0x7FFF;
                uint32_t before = (seen - record.bits(14, 0)) & 0x7FFF;
                uint32_t after = (record.bits(14, 0) - seen) & 0x7FFF;
                if (std::min(before, after) > 1)
                    r.fail("log: RESUME record TIME " + std::to_string(record.bits(14, 0)) + " of " + name +
                           ", first resumed stream word at the card at " + std::to_string(seen) + " us");
            }
        }

        std::vector<std::array<uint64_t, 3>> keys;
        for (const host::Record &u : gap.listed) {
            std::array<uint64_t, 3> key{u.bits(121, 120), u.bits(90, 72), u.wide(62, 15)};
            keys.push_back(key);
            const dpm::EventRecord *model = nullptr;
            for (const dpm::EventRecord &record : stop.records)
                if (record.lane == key[0] && record.index == key[1] && record.abs_pos == key[2])
                    model = &record;
            if (!model || stop_record_word(stop, *model) + dpm::UNCERTAIN_WORDS < stop.received)
                r.fail("log: UNCERTAIN record " + u.hex() + " of " + name + " lies before the last " +
                       std::to_string(dpm::UNCERTAIN_WORDS) + " words read");
        }
        uint64_t unseen = 0;
        for (const dpm::EventRecord &record : stop.records) {
            std::array<uint64_t, 3> key{record.lane, record.index, record.abs_pos};
            // Logged before the GAP means confirmed at the stop, later means replayed
            auto order = r.event_order.find(key);
            if (record.point == dpm::TRAINING || order == r.event_order.end() || order->second > gap.order ||
                stop_record_word(stop, record) + tb::CardModel::kHeldWords < stop.received)
                continue;
            ++unseen;
            if (uncertain <= 32 && std::find(keys.begin(), keys.end(), key) == keys.end())
                r.fail("log: " + name + " does not list the event " + record_text(record) + " in word " +
                       std::to_string(stop_record_word(stop, record)) + ", which the sink never saw (the card had " +
                       std::to_string(stop.received) + " words)");
        }
        char text[160];
        std::snprintf(text, sizeof text, "%s: %llu words at the card, GAP with UNCERTAIN %u and LISTED %u, "
                      "%llu logged events the sink never saw", name.c_str(),
                      static_cast<unsigned long long>(stop.received), uncertain, listed,
                      static_cast<unsigned long long>(unseen));
        r.notes.push_back(text);
    }
}

// A frame that is not full leaves once its first record has waited
// kFrameWaitUs. It may queue behind one frame of the longest length, and
// TIME is stamped a little before the record reaches the frame buffer. The
// first frame after LOG_START carries what waited for the stream.
void check_frame_wait(const host::LogFrame &frame, bool first_after_start)
{
    Runner &r = *runner;
    if (frame.records.empty() || first_after_start || r.ctrl_release_us < 0)
        return;
    uint32_t now = static_cast<uint32_t>(frame.time_us - r.ctrl_release_us) & 0x7FFF;
    uint32_t age = (now - frame.records.front().bits(14, 0)) & 0x7FFF;
    double wire_us = (8 + 14 + 20 + 8 + 16 + 16.0 * frame.records.size() + 4 + 12) * 8e-3;
    double limit = kFrameWaitUs + wire_us + kLongestFrameUs + kTimeStampUs;
    r.frame_wait_worst = std::max(r.frame_wait_worst, age - wire_us);
    if (age <= limit)
        return;
    char text[200];
    std::snprintf(text, sizeof text,
                  "log: frame LOG_SEQ %u with %zu records left %u us after its first record (TIME %u), more than "
                  "%.1f us (%.0f us of wait, its own and one longest frame on the wire)",
                  frame.log_seq, frame.records.size(), age, frame.records.front().bits(14, 0), limit, kFrameWaitUs);
    r.fail(text);
}

void process_log()
{
    Runner &r = *runner;
    std::deque<host::LogFrame> &frames = r.eth->log_frames;
    while (r.log_frames_seen < frames.size()) {
        const host::LogFrame &frame = frames[r.log_frames_seen++];
        char text[160];
        if (!r.c.log) {
            r.fail("log: frame LOG_SEQ " + std::to_string(frame.log_seq) + " with no LOG_START");
            continue;
        }
        if (frame.log_seq != r.log_frames_seen - 1 - r.log_base) {
            std::snprintf(text, sizeof text, "log: frame LOG_SEQ %u, expected %zu", frame.log_seq,
                          r.log_frames_seen - 1 - r.log_base);
            r.fail(text);
        }
        if (frame.kind != 0xC0) {
            swap_acknowledged(frame);
            continue;
        }
        check_frame_wait(frame, r.log_frames_seen - 1 == r.log_base);
        if (frame.dropped < r.dropped)
            r.fail("log: DROPPED fell from " + std::to_string(r.dropped) + " to " + std::to_string(frame.dropped));
        r.dropped = frame.dropped;
        for (host::Record record : frame.records) {
            bool first = r.log_records++ == 0;
            switch (record.type()) {
            case 0:
                if (first)
                    r.fail("log: first record " + record.hex() + " is not the GAP record of the control reset");
                event_record(record, frame.time_us);
                break;
            case 1: {
                // A copy of an EVENT record already received, LISTED of them
                if (r.eth->breakage == "uncertain")
                    break;
                if (r.gap_logs.empty()) {
                    r.fail("log: UNCERTAIN record " + record.hex() + " with no GAP record of a stop before it");
                    break;
                }
                Runner::GapLog &gap = r.gap_logs.back();
                if (gap.listed.size() >= gap.gap.bits(111, 104) || gap.resumed)
                    r.fail("log: UNCERTAIN record " + record.hex() + " beyond LISTED of its GAP record");
                auto event = r.event_bits.find({record.bits(121, 120), record.bits(90, 72), record.wide(62, 15)});
                if (event == r.event_bits.end() || event->second.wide(124, 63) != record.wide(124, 63) ||
                    event->second.wide(62, 0) != record.wide(62, 0))
                    r.fail("log: UNCERTAIN record " + record.hex() + " copies no EVENT record");
                gap.listed.push_back(record);
                break;
            }
            case 2:
                if (!r.gap_seen) {
                    // Control reset: CAUSE 3, nothing uncertain, STOP_POS 0
                    if (!first || record.bits(124, 123) != 3 || record.bits(120, 120) != 0 ||
                        record.bits(119, 104) != 0 || record.wide(103, 63) != 0 || record.wide(62, 15) != 0)
                        r.fail("log: GAP record " + record.hex() + (first ? "" : " after other records"));
                    r.gap_seen = true;
                    break;
                }
                // Link stop, fields checked at the end against the stop
                if (!r.gap_logs.empty() && r.gap_logs.back().listed.size() < r.gap_logs.back().gap.bits(111, 104))
                    r.fail("log: GAP record " + record.hex() + " while UNCERTAIN records are still due");
                check_record_time(record, frame.time_us);
                r.gap_logs.push_back({record, r.log_records, {}, false, {}});
                break;
            case 3: {
                if (r.gap_logs.empty() || r.gap_logs.back().resumed) {
                    r.fail("log: RESUME record " + record.hex() + " with no GAP record of a stop before it");
                    break;
                }
                Runner::GapLog &gap = r.gap_logs.back();
                if (gap.listed.size() < gap.gap.bits(111, 104))
                    r.fail("log: RESUME record " + record.hex() + " not after the UNCERTAIN records of its stop");
                if (r.eth->breakage == "resume")
                    host::put_bits(record, 15, 15, record.bits(15, 15) ^ 1);
                check_record_time(record, frame.time_us);
                check_stop_resume(r.gap_logs.size() - 1, record);
                gap.resumed = true;
                gap.resume = record;
                ++r.resume_records;
                break;
            }
            case 4:
                if (record.bits(92, 63) != 0)
                    r.fail("log: OVERFLOW record " + record.hex());
                r.lost += record.bits(124, 93);
                break;
            case 5:
                if (record.wide(124, 63) != 0 || record.bits(29, 15) != 0 || record.bits(14, 0) != 0)
                    r.fail("log: TIME record " + record.hex());
                break;
            default:
                r.fail("log: unexpected record " + record.hex() + " of TYPE " + std::to_string(record.type()));
            }
        }
    }
}

// Bus words that carried the first and the last record the log did not
std::pair<uint64_t, uint64_t> missing_span(uint64_t word)
{
    Runner &r = *runner;
    std::pair<uint64_t, uint64_t> span{~0ull, 0};
    const std::vector<dpm::EventRecord> *records = r.check->records();
    if (records)
        for (const dpm::EventRecord &record : *records) {
            uint64_t at = due_word(record);
            if (record.point != dpm::TRAINING && at < word &&
                !r.logged.count({record.lane, record.index, record.abs_pos})) {
                span.first = std::min(span.first, at);
                span.second = std::max(span.second, at);
            }
        }
    return span;
}

// Model records that the bus carried before a word and the log did not
std::vector<std::string> missing_records(uint64_t word)
{
    Runner &r = *runner;
    process_log();
    std::vector<std::string> missing;
    const std::vector<dpm::EventRecord> *records = r.check->records();
    if (!records)
        return {"no model records in this coding"};
    // Once the case has left the model, only the plays that the stream had
    // passed before it are due, and a later run has none
    auto after_leave = [&r](uint64_t segment, const dpm::EventRecord &record) {
        return r.check->left() && (segment > r.leave_segment ||
                                   (segment == r.leave_segment && record.abs_pos >= r.leave_position));
    };
    for (const dpm::EventRecord &record : *records)
        if (record.point != dpm::TRAINING && due_word(record) < word &&
            !after_leave(r.check->segments(), record) &&
            !r.logged.count({record.lane, record.index, record.abs_pos}))
            missing.push_back(record_text(record));

    // Every record that a stop logged, and every record of a stopped run
    // that the card received, which was confirmed
    for (const Runner::StopLog &stop : r.stop_logs) {
        std::map<std::array<uint64_t, 3>, const dpm::EventRecord *> due;
        if (stop.has_point)
            for (const dpm::EventRecord &record : stop.point.logged)
                if (record.point != dpm::TRAINING)
                    due[{record.lane, record.index, record.abs_pos}] = &record;
        for (const dpm::EventRecord &record : stop.records)
            if (record.point != dpm::TRAINING && stop_record_word(stop, record) < stop.received &&
                !after_leave(stop.segment, record))
                due[{record.lane, record.index, record.abs_pos}] = &record;
        const auto &logged = stop.log_stream == r.log_streams ? r.logged : r.earlier_logged[stop.log_stream];
        for (const auto &entry : due)
            if (!logged.count(entry.first))
                missing.push_back(record_text(*entry.second) + " before the stop");
    }

    // The RESUME record of every resumed run, which a run without events
    // may leave in the log FIFO until its frame wait ends
    for (uint64_t run = r.resume_records; run < r.check->resumes(); ++run)
        missing.push_back("RESUME record of resumed run " + std::to_string(run + 1));
    return missing;
}

// ============================================================================
// Ethernet host: start-up, queue and resets
// ============================================================================
void send_first_cycle();

// The request in the first cycle after an Ethernet reset is the retransmission
// of an unanswered request, or else a new ID read. After a reset of
// clk_eth_tx it must get BAD_SEQ with EXPECT 0 and FRESH, and the host then
// restarts its sequence with NOP.
void first_cycle_request(double now)
{
    Runner &r = *runner;
    bool tx = r.first_cycle_domain == static_cast<int>(tb::Domain::EthTx);
    bool retransmit = r.active;
    std::vector<uint8_t> payload = last_sent.payload;
    uint16_t seq = last_sent.seq;
    uint8_t opcode = last_sent.opcode;
    if (!retransmit) {
        seq = r.next_seq;
        opcode = host::REG_READ;
        payload = host::encode(make_request(host::REG_READ, 1u << 16 | kRegId), seq);
        r.active = true;
        r.current = RegOp();
    }
    char text[160];
    std::snprintf(text, sizeof text, "%s SEQ %u sent in the first RXC cycle after the %s reset, at %.3f us",
                  retransmit ? "retransmission of" : "new request", seq, tx ? "eth_tx" : "eth_rx", now);
    r.notes.push_back(text);

    Sent &first = first_sent;
    first.payload = payload;
    first.seq = seq;
    first.opcode = opcode;
    if (tx) {
        first.expect = expect_status(host::BAD_SEQ);
        first.expect.fresh = true;
        first.expect.expect = 0;
        RegOp redo = r.current;
        first.done = [redo, retransmit](const host::Response &) {
            Runner &run = *runner;
            run.active = false;
            run.next_seq = 0;
            // The reset stopped the log stream and cleared LOG_SEQ
            if (run.log_started) {
                queue_op(request_op(make_request(host::LOG_START), expect_words({0})), true);
                queue_op(mark_op([]() { runner->log_base = runner->eth->log_frames.size(); }), true);
            }
            if (retransmit)
                queue_op(redo, true);
            queue_op(request_op(make_request(host::NOP), expect_status(host::OK)), true);
        };
    } else if (retransmit) {
        first.expect = last_sent.expect;
        first.done = last_sent.done;
    } else {
        ++r.next_seq;
        first.expect = expect_words({kIdValue});
        first.expect.expect = static_cast<uint16_t>(seq + 1);
        first.done = [](const host::Response &) { runner->active = false; };
    }
    r.first_cycle_sent_us = now;
    r.first_cycle_waiting = true;
    send_first_cycle();
}

void send_first_cycle()
{
    Sent &first = first_sent;
    auto done = first.done;
    runner->eth->send_request(first.payload, first.seq, first.opcode, first.expect,
                              [done](const host::Response &response) {
                                  runner->first_cycle_waiting = false;
                                  done(response);
                              });
}

// A request dropped after a reset is a failure, but the host then does what
// the protocol expects of it and sends the request again
void check_first_cycle(double now)
{
    Runner &r = *runner;
    if (!r.first_cycle_waiting || now < r.first_cycle_sent_us + kFirstCycleUs)
        return;
    char text[160];
    std::snprintf(text, sizeof text, "host: request SEQ %u from the first cycle after the reset had no response "
                  "in %.0f us, sent again", first_sent.seq, kFirstCycleUs);
    r.fail(text);
    r.eth->excuse_outstanding();
    r.first_cycle_sent_us = now;
    send_first_cycle();
}

void host_pump(double now, bool rx_released, bool tx_released)
{
    Runner &r = *runner;
    r.eth->check_time(now);
    if (r.eth->timed_out) {
        r.eth->timed_out = false;
        r.stage = Stage::Done;
    }
    if (r.stage == Stage::Done)
        return;

    // Start-up: NOP under SEQ 0, sent again until the port answers
    if (!r.synced) {
        if (now >= r.sync_sent_us + kSyncRetryUs) {
            r.eth->excuse_outstanding();
            host::Expect e = expect_status(host::OK);
            e.expect = 1;
            r.eth->send_request(host::encode(make_request(host::NOP), 0), 0, host::NOP, e, [](const host::Response &) {
                Runner &run = *runner;
                if (!run.synced) {
                    run.synced = true;
                    run.next_seq = 1;
                    run.eth->excuse_outstanding();
                }
            });
            r.sync_sent_us = now;
        }
        return;
    }

    check_first_cycle(now);
    if (r.first_cycle_domain >= 0) {
        bool released = r.first_cycle_domain == static_cast<int>(tb::Domain::EthTx) ? tx_released : rx_released;
        if (!released) {
            r.saw_reset_low = true;
        } else if (r.saw_reset_low) {
            first_cycle_request(now);
            r.first_cycle_domain = -1;
        }
        return;
    }
    if (r.active || r.queue.empty() || now < r.poll_next_us)
        return;
    r.current = r.queue.front();
    r.queue.pop_front();
    r.active = true;
    if (r.current.send)
        r.current.send();
    else
        start_register_op(r.current);
}

// SCHED_CTRL, SCHED_COUNTn and SCHED_GENn as written by the runner or the case
void leave_for_list();

void note_schedule_write(uint32_t addr, uint32_t value)
{
    Runner &r = *runner;
    if (addr == kRegSchedCtrl) {
        if (!(value & 1u)) {
            r.run_cleared = true;
            r.clear_pending = true;
            r.stale_ring = r.settled_ring = r.ring.size();
            if (r.check)
                r.check->marks_unknown();

            // A resumed run whose ALIGN has not ended plays none of the list.
            // Its model is built at that end, so a later clear before the
            // stream cannot be followed.
            if (r.check && !r.stop_logs.empty() && r.stop_logs.back().reported) {
                Runner::StopLog &stop = r.stop_logs.back();
                bool streaming = stop.segment < r.stream_start_us.size() && r.stream_start_us[stop.segment] >= 0;
                if (stop.clear_us < 0)
                    stop.clear_us = now_us();
                if (r.check->segments() <= stop.segment)
                    r.check->list_cleared(true);
                else if (!streaming)
                    r.fail("RUN cleared after the ALIGN of a resumed run and before its stream, which the model "
                           "cannot follow");
            }
        } else if (r.run_cleared) {
            r.run_half = value >> 2 & 1u;
            if (r.check)
                r.check->list_cleared(false);
            bool loaded = false;
            for (Runner::ListLoad &load : r.list_loads)
                if (load.half == r.run_half) {
                    load.from_zero = true;
                    loaded = true;
                }

            // The case's own list set running again starts over at 0/0,
            // which the model does not play, so it is judged as a loaded list
            if (!loaded && r.run_half == r.c.first_half && !r.c.schedule.events.empty()) {
                Runner::ListLoad load;
                load.half = r.run_half;
                load.list = static_cast<int>(r.c.lists.size());
                load.from_zero = true;
                load.own = true;
                r.c.lists.push_back(r.c.schedule);
                r.list_loads.push_back(load);
                leave_for_list();
            }
        }
    } else if (addr == kRegSchedCount0 || addr == kRegSchedGen0 + 1) {
        r.half_count[addr == kRegSchedGen0 + 1] = value & 0xFFFFF;
    } else if (addr == kRegSchedGen0 || addr == kRegSchedGen0 + 4) {
        r.half_gen[addr == kRegSchedGen0 + 4] = value & 0xFF;
    }
}

void configure()
{
    const tb::Case &c = runner->c;
    const dpm::LinkConfig &config = c.config;
    struct Write {
        uint32_t addr, data, mask;
        const char *name;
    };
    std::vector<Write> writes = {
        {kRegLinkCfg, (c.uhbr ? 2u : c.rbr ? 0u : 1u) | (config.fec ? 4u : 0u) |
                          ((c.sink && c.sink_settings.plug_us == 0) || c.link_cmd_host ? 0u : 8u),
         0xF, "LINK_CFG"},
        {kRegAlignLen, config.align_len, 0xFFFF, "ALIGN_LEN"},
        {kRegTps1Len, config.tps1_len, 0xFFFF, "TPS1_LEN"},
        {kRegTps2Len, config.tps2_len, 0xFFFF, "TPS2_LEN"},
    };
    for (unsigned lane = 0; lane < 4; ++lane)
        writes.push_back({kRegSkew0 + lane, config.skew[lane], 0x7FF, "SKEW"});
    const dpm::Schedule &s = c.schedule;
    // A list played from half 1 leaves half 0 empty
    if (c.first_half == 1) {
        writes.push_back({kRegSchedGen0 + 1, static_cast<uint32_t>(s.events.size()), 0x7FFFF, "SCHED_COUNT1"});
        writes.push_back({kRegSchedGen0 + 2, static_cast<uint32_t>(s.period), 0xFFFFFFFF, "SCHED_PERIOD1_LO"});
        writes.push_back({kRegSchedGen0 + 3, static_cast<uint32_t>(s.period >> 32), 0xFFFF, "SCHED_PERIOD1_HI"});
        writes.push_back({kRegSchedGen0 + 4, s.gen, 0xFF, "SCHED_GEN1"});
    }
    writes.push_back({kRegSchedCount0, c.first_half == 1 ? 0u : static_cast<uint32_t>(s.events.size()), 0xFFFFF,
                      "SCHED_COUNT0"});
    writes.push_back({kRegSchedPeriod0Lo, static_cast<uint32_t>(s.period), 0xFFFFFFFF, "SCHED_PERIOD0_LO"});
    writes.push_back({kRegSchedPeriod0Hi, static_cast<uint32_t>(s.period >> 32), 0xFFFF, "SCHED_PERIOD0_HI"});
    writes.push_back({kRegSchedGen0, s.gen, 0xFF, "SCHED_GEN0"});
    if (c.half1) {
        writes.push_back({kRegSchedGen0 + 1, static_cast<uint32_t>(s.events.size()), 0x7FFFF, "SCHED_COUNT1"});
        writes.push_back({kRegSchedGen0 + 2, static_cast<uint32_t>(s.period), 0xFFFFFFFF, "SCHED_PERIOD1_LO"});
        writes.push_back({kRegSchedGen0 + 3, static_cast<uint32_t>(s.period >> 32), 0xFFFF, "SCHED_PERIOD1_HI"});
        writes.push_back({kRegSchedGen0 + 4, c.gen1, 0xFF, "SCHED_GEN1"});
    }
    if (c.half1_list >= 0) {
        const dpm::Schedule &list = c.lists[c.half1_list];
        writes.push_back({kRegSchedGen0 + 1, static_cast<uint32_t>(list.events.size()), 0x7FFFF, "SCHED_COUNT1"});
        writes.push_back({kRegSchedGen0 + 2, static_cast<uint32_t>(list.period), 0xFFFFFFFF, "SCHED_PERIOD1_LO"});
        writes.push_back({kRegSchedGen0 + 3, static_cast<uint32_t>(list.period >> 32), 0xFFFF, "SCHED_PERIOD1_HI"});
        writes.push_back({kRegSchedGen0 + 4, list.gen, 0xFF, "SCHED_GEN1"});
    }
    for (size_t i = 0; i < c.train.size(); ++i) {
        const dpm::TrainEvent &t = c.train[i];
        uint32_t base = kRegTrainCtrl0 + 4 * static_cast<uint32_t>(i);
        writes.push_back({base + 1, t.offset, 0xFFFFF, "TRAIN_OFFSET"});
        writes.push_back({base + 2, t.mask, 0x3FF, "TRAIN_MASK"});
        writes.push_back({base, t.lane << 1 | t.pattern << 3, 0x3F, "TRAIN_CTRL"});
    }
    if (!s.events.empty())
        writes.push_back({kRegSchedCtrl, 1u | c.first_half << 2, 0x5, "SCHED_CTRL"});
    Runner &run = *runner;
    run.run_cleared = false;
    run.run_half = c.first_half;
    run.half_count = {};
    for (const Write &w : writes)
        note_schedule_write(w.addr, w.data);

    // Over Ethernet the schedule goes into the SRAM ahead of RUN, and the log
    // stream is started first so that it carries every record
    Runner &r = *runner;
    if (c.log) {
        bool first = !r.log_started;
        host::Expect e = first ? expect_words({0}) : expect_status(host::OK, 1);
        queue_op(request_op(make_request(host::LOG_START), e, [](const host::Response &) {
            runner->log_started = true;
        }));
    }
    if (c.ethernet && !s.events.empty()) {
        queue_sched_write(0, host::OK, false);
        if (c.half1)
            queue_sched_write(1, host::OK, false);
    }
    if (c.half1_list >= 0) {
        queue_sched_write(1, host::OK, false, c.half1_list);
        bool known = std::any_of(r.list_loads.begin(), r.list_loads.end(),
                                 [&c](const Runner::ListLoad &load) { return load.list == c.half1_list; });
        if (!known) {
            Runner::ListLoad load;
            load.half = 1;
            load.list = c.half1_list;
            r.list_loads.push_back(load);
        }
    }

    for (const Write &w : writes)
        queue_write(w.addr, w.data);
    for (const Write &w : writes)
        expect_read(w.addr, w.data, w.mask, w.name);
    if (!runner->card_running)
        expect_read(kRegStatus, 0, 0x1, "STATUS.CARD_CLK before the card clock");
}

void final_reads()
{
    Runner &r = *runner;
    if (r.c.expect_link)
        expect_read(kRegLinkResult, r.c.link_value, r.c.link_mask, "LINK_RESULT");
    r.counters_read = 0;
    r.final_count = 8 + static_cast<unsigned>(r.c.train.size());
    // One REG_READ takes CONFIRM0 to APPLIED3 over Ethernet
    unsigned first = 0;
    if (r.c.ethernet) {
        first = 8;
        queue_op(request_op(make_request(host::REG_READ, 8u << 16 | kRegConfirm0), expect_status(host::OK, 8),
                            [](const host::Response &response) {
                                Runner &run = *runner;
                                for (unsigned i = 0; i < 8; ++i)
                                    run.counters[i] = word_of(response, i);
                                run.counters_read += 8;
                                if (run.counters_read == run.final_count) {
                                    run.done_word = run.check->words();
                                    run.stage = run.c.log ? Stage::Drain : Stage::Done;
                                }
                            }));
    }
    for (unsigned i = first; i < r.final_count; ++i) {
        uint32_t addr = i < 4 ? kRegConfirm0 + i : i < 8 ? kRegApplied0 + (i - 4) : kRegTrainCtrl0 + 4 * (i - 8) + 3;
        queue_read(addr, [i](uint32_t value) {
            Runner &run = *runner;
            run.counters[i] = value;
            if (++run.counters_read == run.final_count) {
                run.done_word = run.check->words();
                run.stage = run.c.log ? Stage::Drain : Stage::Done;
            }
        });
    }
}

// ============================================================================
// Counters during a stop
// ============================================================================
// The copies in clk_ctrl hold the totals of the stopped run until the gear
// side restarts, so once the stop is drained they must equal the EVENT
// records of each lane between the previous GAP record and this stop's.
void queue_stop_counts()
{
    Runner &r = *runner;
    size_t slot = r.stop_counts.size();
    Runner::StopCounts counts;
    counts.stop = r.stops ? r.stops - 1 : 0;
    counts.time_us = now_us();
    r.stop_counts.push_back(counts);
    for (unsigned i = 0; i < 8; ++i)
        queue_read(i < 4 ? kRegConfirm0 + i : kRegApplied0 + (i - 4), [slot, i](uint32_t value) {
            Runner::StopCounts &entry = runner->stop_counts[slot];
            entry.values[i] = value;
            ++entry.answered;
            entry.late = entry.late || runner->card_running;
        });
}

void check_stop_counts()
{
    Runner &r = *runner;
    for (const Runner::StopCounts &counts : r.stop_counts) {
        char name[64];
        std::snprintf(name, sizeof name, "stop %zu (read at %.1f us)", counts.stop + 1, counts.time_us);
        if (counts.answered < 8) {
            r.fail(std::string("counters of ") + name + ": " + std::to_string(counts.answered) + " of 8 reads answered");
            continue;
        }
        if (counts.late)
            r.fail(std::string("counters of ") + name + ": read after the card clock returned");
        if (counts.stop >= r.gap_logs.size()) {
            r.fail(std::string("counters of ") + name + ": the stop has no GAP record to count against");
            continue;
        }
        uint64_t from = counts.stop ? r.gap_logs[counts.stop - 1].order : 0;
        uint64_t to = r.gap_logs[counts.stop].order;
        std::array<uint32_t, 8> records{};
        for (const auto &entry : r.event_order) {
            if (entry.second <= from || entry.second >= to)
                continue;
            unsigned lane = static_cast<unsigned>(entry.first[0]);
            unsigned status = r.event_bits[entry.first].bits(124, 122);
            if (status == dpm::APPLIED || status == dpm::NO_SYMBOL)
                ++records[lane];
            if (status == dpm::APPLIED)
                ++records[4 + lane];
        }
        for (unsigned i = 0; i < 8; ++i)
            if (counts.values[i] != records[i]) {
                char text[192];
                std::snprintf(text, sizeof text, "%s%u during %s: expected %u, the %s EVENT records of lane %u "
                              "before its GAP record, got %u", i < 4 ? "CONFIRM" : "APPLIED", i % 4, name,
                              records[i], i < 4 ? "APPLIED and NO_SYMBOL" : "APPLIED", i % 4, counts.values[i]);
                r.fail(text);
            }
        char text[160];
        std::snprintf(text, sizeof text, "counters during %s: CONFIRM %u %u %u %u, APPLIED %u %u %u %u", name,
                      counts.values[0], counts.values[1], counts.values[2], counts.values[3], counts.values[4],
                      counts.values[5], counts.values[6], counts.values[7]);
        r.notes.push_back(text);
    }
}

// ============================================================================
// Lists loaded by the case
// ============================================================================
// The model plays the case's list only, so the stream is not compared with
// it once the case changes the schedule. With list applied the sink view
// goes on with the loaded list.
void leave_for_list()
{
    Runner &r = *runner;
    if (!r.check->left()) {
        r.leave_segment = r.check->segments();
        r.leave_position = r.check->word_position(r.check->words());
    }
    r.check->leave_model(r.check->words());
    if (r.c.list_applied && !r.list_loads.empty())
        r.check->follow_list(r.c.lists[r.list_loads.front().list], r.c.list_applied);
}

// Once the model is left, the design still applies plays of the case's
// list until the RUN clear takes effect. Such a record must be the next
// play of its lane after the last one logged, at k PERIOD + POS.
bool list_tail_record(const host::Record &record, double received_us)
{
    Runner &r = *runner;
    const dpm::Schedule &s = r.c.schedule;
    unsigned lane = record.bits(121, 120);
    uint64_t index = record.bits(90, 72);
    uint64_t position = record.wide(62, 15);
    if (!r.check->left() || s.period == 0 || index >= s.events.size() || s.events[index].lane != lane ||
        position < s.events[index].pos || (position - s.events[index].pos) % s.period)
        return false;
    const dpm::Event &event = s.events[index];
    dpm::EventRecord play{};
    play.index = index;
    play.iteration = (position - event.pos) / s.period;
    play.abs_pos = position;
    play.lane = lane;
    play.point = event.point;
    play.mask = event.mask;
    play.tag = event.tag;
    play.status = record.bits(124, 122);
    std::string text = "lane " + std::to_string(lane) + " index " + std::to_string(index) + " at position " +
                       std::to_string(position);
    host::Record expected = expected_record(play, 0, s.gen);
    host::put_bits(expected, 14, 0, record.bits(14, 0));
    if (!(expected == record) || (play.status != dpm::APPLIED && play.status != dpm::NO_SYMBOL &&
                                  play.status != dpm::LATE))
        r.fail("log: EVENT record " + record.hex() + " after the model was left, expected " + expected.hex() +
               " for " + text + " with status APPLIED, NO_SYMBOL or LATE");
    check_record_time(record, received_us);
    if (++r.logged[{lane, index, position}] > 1)
        r.fail("log: second EVENT record for " + text);

    // Next play of the lane after the last one logged
    dpm::FetchKey next{0, s.events.size()};
    uint64_t after = r.has_last_key[lane] ? r.last_key[lane].index + 1 : 0;
    uint64_t iteration = r.has_last_key[lane] ? r.last_key[lane].iteration : 0;
    for (unsigned round = 0; round < 2 && next.index == s.events.size(); ++round, ++iteration, after = 0)
        for (uint64_t i = after; i < s.events.size(); ++i)
            if (s.events[i].lane == lane) {
                next = {iteration, i};
                break;
            }
    dpm::FetchKey key{play.iteration, index};
    if (!(key == next))
        r.fail("log: EVENT record for " + text + " after the model was left, expected the next play of the lane, "
               "index " + std::to_string(next.index) + " of iteration " + std::to_string(next.iteration));
    r.has_last_key[lane] = true;
    r.last_key[lane] = key;
    return true;
}

// Every play of such a list, from the first event of its first iteration,
// must be logged once, APPLIED, NO_SYMBOL or LATE, at position
// B + k PERIOD + POS with one activation position B for every lane, and
// the records of a lane must follow its plays without a gap. Each fresh
// stream activates the list again. B is 0 in a fresh stream and for a list
// that RUN set running after a clear, and otherwise the start of the
// iteration of the earliest record. Every play of the last stream up to the
// last word compared before the counter reads must be logged.
size_t judge_lists(uint64_t last_word, bool report)
{
    Runner &r = *runner;
    size_t missing = 0;
    const dpm::LinkConfig &config = r.c.config;
    uint64_t stream = 4ull * (config.align_len + config.tps1_len + config.tps2_len);
    uint64_t reached = r.check->origin() + 4 * (last_word + config.align_len) - std::min<uint64_t>(stream, 4 * (last_word + config.align_len));
    for (const Runner::ListLoad &load : r.list_loads) {
        const dpm::Schedule &list = r.c.lists[load.list];
        std::string name = "list of generation " + std::to_string(list.gen) + " in half " + std::to_string(load.half);

        // Streams with records, and the last one if its activation is known
        std::set<uint64_t> streams;
        for (unsigned lane = 0; lane < 4; ++lane)
            streams.insert(load.streams[lane].begin(), load.streams[lane].end());
        if (streams.empty() && !load.from_zero) {
            ++missing;
            if (report)
                r.fail("log: no EVENT record of the " + name);
            continue;
        }
        if (load.from_zero || r.log_streams > 0)
            streams.insert(r.log_streams);

        for (uint64_t current : streams) {
            bool last = current == r.log_streams;
            std::string label = name + (r.log_streams ? " in log stream " + std::to_string(current) : "");

            // Activation position from the earliest record of any lane
            bool any = false;
            uint64_t base = 0;
            for (unsigned lane = 0; lane < 4; ++lane)
                for (size_t i = 0; i < load.records[lane].size(); ++i) {
                    const host::Record &record = load.records[lane][i];
                    uint64_t index = record.bits(90, 72);
                    uint64_t position = record.wide(62, 15);
                    if (load.streams[lane][i] != current || index >= list.events.size() ||
                        position < list.events[index].pos)
                        continue;
                    uint64_t start = position - list.events[index].pos;
                    start -= start % list.period;
                    if (!any || start < base)
                        base = start;
                    any = true;
                }
            uint64_t found = base;
            if ((load.from_zero || current > 0) && base != 0) {
                if (report)
                    r.fail("log: " + label + " activated at position " + std::to_string(base) +
                           ", and a list that RUN set running after a clear, or that a fresh stream starts, "
                           "activates at position 0");
                base = 0;
            }

            uint64_t logged = 0;
            for (unsigned lane = 0; lane < 4; ++lane) {
                std::vector<size_t> indices;
                for (size_t i = 0; i < list.events.size(); ++i)
                    if (list.events[i].lane == lane)
                        indices.push_back(i);
                std::vector<const host::Record *> records;
                for (size_t i = 0; i < load.records[lane].size(); ++i)
                    if (load.streams[lane][i] == current)
                        records.push_back(&load.records[lane][i]);
                size_t next = 0;
                for (uint64_t play = 0; !indices.empty(); ++play) {
                    const dpm::Event &event = list.events[indices[play % indices.size()]];
                    uint64_t index = indices[play % indices.size()];
                    uint64_t position = base + play / indices.size() * list.period + event.pos;
                    if (next >= records.size()) {
                        bool passed = last && position + config.skew[lane] + 64 < reached;
                        if (passed && !report)
                            ++missing;
                        if (passed && report) {
                            char text[240];
                            std::snprintf(text, sizeof text, "log: %s: no record of lane %u index %llu at position "
                                          "%llu (iteration %llu from %llu), which the stream has passed",
                                          label.c_str(), lane, static_cast<unsigned long long>(index),
                                          static_cast<unsigned long long>(position),
                                          static_cast<unsigned long long>(play / indices.size()),
                                          static_cast<unsigned long long>(base));
                            r.fail(text);
                        }
                        break;
                    }
                    const host::Record &record = *records[next++];
                    unsigned status = record.bits(124, 122);
                    bool fields = record.bits(119, 117) == event.point && record.bits(116, 107) == event.mask &&
                                  record.bits(106, 91) == event.tag;
                    if (record.bits(90, 72) != index || record.wide(62, 15) != position || !fields ||
                        (status != dpm::APPLIED && status != dpm::NO_SYMBOL && status != dpm::LATE)) {
                        if (!report)
                            break;
                        char text[280];
                        std::snprintf(text, sizeof text, "log: %s: lane %u record %s (index %u, position %llu, "
                                      "status %u), expected the play of index %llu at position %llu (iteration "
                                      "%llu from %llu)",
                                      label.c_str(), lane, record.hex().c_str(), record.bits(90, 72),
                                      static_cast<unsigned long long>(record.wide(62, 15)), status,
                                      static_cast<unsigned long long>(index), static_cast<unsigned long long>(position),
                                      static_cast<unsigned long long>(play / indices.size()),
                                      static_cast<unsigned long long>(base));
                        r.fail(text);
                        break;
                    }
                    if (report && r.c.list_applied && position >= r.c.list_applied && status != dpm::APPLIED) {
                        char text[240];
                        std::snprintf(text, sizeof text, "log: %s: lane %u play of index %llu at position %llu has "
                                      "status %u, and every play from position %llu must be APPLIED", label.c_str(),
                                      lane, static_cast<unsigned long long>(index),
                                      static_cast<unsigned long long>(position), status,
                                      static_cast<unsigned long long>(r.c.list_applied));
                        r.fail(text);
                    }
                    ++logged;
                }
            }
            if (report)
                r.notes.push_back("log: " + label + (any ? " activated at position " + std::to_string(found)
                                                         : std::string(" not logged")) +
                                  ", " + std::to_string(logged) + " plays logged in order");
        }
    }
    return missing;
}

void check_counters(uint64_t from_word, uint64_t to_word)
{
    Runner &r = *runner;
    if (!r.check->modelled()) {
        r.notes.push_back("counters not checked, the last segment has no model");
        return;
    }
    if (r.check->left()) {
        r.notes.push_back("counters not checked, the case loaded a list that the model does not play");
        return;
    }
    uint64_t quiet = r.c.ethernet ? kHostQuietWords : kQuietWords;
    if (to_word > from_word + quiet)
        r.fail("counter reads took " + std::to_string(to_word - from_word) + " words, more than the quiet window");
    auto confirmed = r.check->confirmed_by(from_word, false);
    auto applied = r.check->confirmed_by(from_word, true);
    for (unsigned lane = 0; lane < 4; ++lane) {
        if (r.counters[lane] != confirmed[lane])
            r.fail("CONFIRM" + std::to_string(lane) + ": expected " + std::to_string(confirmed[lane]) + ", got " +
                   std::to_string(r.counters[lane]));
        if (r.counters[4 + lane] != applied[lane])
            r.fail("APPLIED" + std::to_string(lane) + ": expected " + std::to_string(applied[lane]) + ", got " +
                   std::to_string(r.counters[4 + lane]));
    }

    // TRAIN_STATUS: status in 2:0 and FIRED in 3 once the entry has fired
    auto training = r.check->training_status();
    for (size_t i = 0; i < r.c.train.size(); ++i) {
        uint32_t expected = training[i] < 0 ? 0 : 8u | static_cast<uint32_t>(training[i]);
        uint32_t got = r.counters[8 + i] & 0xF;
        if (got != expected) {
            char text[96];
            std::snprintf(text, sizeof text, "TRAIN_STATUS%zu: expected %X, got %X", i, expected, got);
            r.fail(text);
        }
    }
}

// The card clock runs at another rate than LINK_CFG.RATE names. The link
// must stay down until the host writes the card's rate, and then come up
// within two lock timeouts.
void run_card_start()
{
    Runner &r = *runner;
    const tb::Case &c = r.c;
    if (c.card_start_rate < 0)
        return;
    if (!r.start_rate_written && now_us() * 1e6 >= r.card_start_ps + c.card_start_us * 1e6) {
        r.start_rate_written = true;
        r.start_rate_us = now_us();
        expect_read(kRegStatus, 0x01, 0x05, "STATUS before LINK_CFG.RATE is written with the card's rate");
        queue_write(kRegLinkCfg, static_cast<uint32_t>(c.card_start_rate) | (c.config.fec ? 4u : 0u) | 8u);
        r.rate_code = static_cast<unsigned>(c.card_start_rate);
    }
    if (r.start_rate_written && r.total_words == 0 && now_us() > r.start_rate_us + 2 * kLockTimeoutUs) {
        char text[160];
        std::snprintf(text, sizeof text,
                      "link still down %.0f us after LINK_CFG.RATE was written with the card clock's rate at %.1f us",
                      now_us() - r.start_rate_us, r.start_rate_us);
        r.fail(text);
        r.stage = Stage::Done;
    }
}

// As a host would: ALIGN, TPS1 once the card reports word lock, TPS2 and
// STREAM after TPS1_LEN and TPS2_LEN. After a loss LOSS_SEEN is cleared and
// ALIGN set before the link restarts, after HOLD once the link is down.
void run_host_training()
{
    Runner &r = *runner;
    double now = now_us();
    double cycle_us = 2e6 / r.card_hz;
    switch (r.host_train) {
    case Runner::HostTrain::Align:
        if (r.card_locked && now >= r.train_next_us) {
            queue_write(kRegLinkCmd, 2);
            r.train_next_us = now + r.c.config.tps1_len * cycle_us;
            r.host_train = Runner::HostTrain::Tps1;
        }
        break;
    case Runner::HostTrain::Tps1:
        if (now >= r.train_next_us) {
            queue_write(kRegLinkCmd, 3);
            r.train_next_us = now + r.c.config.tps2_len * cycle_us;
            r.host_train = Runner::HostTrain::Tps2;
        }
        break;
    case Runner::HostTrain::Tps2:
        if (now >= r.train_next_us) {
            queue_write(kRegLinkCmd, 6);
            r.host_train = Runner::HostTrain::Stream;
        }
        break;
    case Runner::HostTrain::Hold:
    case Runner::HostTrain::Loss:
        if (!core_running && !r.stop_requested && !r.active && r.queue.empty()) {
            if (r.host_train == Runner::HostTrain::Loss)
                queue_write(kRegStatus, 0x80);
            queue_write(kRegLinkCmd, 1);
            r.card_locked = false;
            r.host_train = Runner::HostTrain::Align;
        }
        break;
    case Runner::HostTrain::Off:
    case Runner::HostTrain::Stream:
        break;
    }
}

void start_case_event(const tb::CaseEvent &event)
{
    Runner &r = *runner;
    switch (event.action) {
    case tb::Action::Reset: {
        unsigned bit = static_cast<unsigned>(event.domain);
        r.forces |= 1u << bit;
        r.timed.push_back({bit, r.ctrl_cycles + static_cast<uint64_t>(event.length), event.domain, true});
        if (event.domain == tb::Domain::EthTx || event.domain == tb::Domain::EthRx) {
            // Frames cut by the reset are expected, and a request sent into
            // it must stay unanswered. The next request waits for the first
            // cycle after the release.
            r.eth->excuse_outstanding();
            r.eth->excuse_frames(now_us(), now_us() + event.length * 0.02 + 1);
            r.eth->send_unanswered(host::encode(make_request(host::NOP), r.next_seq), true);
            r.first_cycle_domain = static_cast<int>(event.domain);
            r.saw_reset_low = false;
            r.notes.push_back(std::string("reset of ") + tb::domain_name(event.domain) + " at word " +
                              std::to_string(r.check->words()) + ", " + std::to_string(now_us()) + " us");
        } else if (event.domain == tb::Domain::Ctrl) {
            // Held through the reset: the port must not take it until the reset ends
            queue_read(kRegId, [](uint32_t value) {
                if (value != kIdValue)
                    runner->fail("ID read after the ctrl reset returned " + std::to_string(value));
            }, true);
        }
        break;
    }
    case tb::Action::Stall: {
        // The last quarter of a stall must see no SRAM read, once the
        // prefetch FIFO and the cross-die pipeline have filled
        r.forces |= 1u << kForceStall;
        uint64_t length = static_cast<uint64_t>(event.length);
        Runner::Timed stall{kForceStall, r.ctrl_cycles + length, tb::Domain::Core, false};
        stall.late_mark = r.ctrl_cycles + length * 3 / 4;
        r.timed.push_back(stall);
        break;
    }
    case tb::Action::ClockStop:
        ++r.stops;
        r.stop_requested = true;
        if (r.sink)
            r.sink->expect_retrain();
        r.stop_length_us = event.length;
        if (r.c.link_cmd_host)
            r.host_train = Runner::HostTrain::Loss;
        if (r.c.rearm) {
            r.rearm_pending = true;
            r.rearm_saw_down = false;
        }
        // The card returns at another rate, which the host writes into
        // LINK_CFG once the link is down
        if (event.rate >= 0) {
            r.next_rate = event.rate;
            tb::CaseEvent write;
            write.stopped = true;
            write.action = tb::Action::Write;
            write.addr = kRegLinkCfg;
            write.value = static_cast<uint32_t>(event.rate) | (r.c.config.fec ? 4u : 0u) | 8u;
            r.deferred.push_back(write);
        }
        break;
    case tb::Action::Hold:
        queue_write(kRegLinkCmd, 7);
        r.host_train = Runner::HostTrain::Hold;
        break;
    case tb::Action::LockDip:
        ++r.lock_dips;
        r.dip_width_ps = event.length * 1e3;
        r.forces = (r.forces & ~(1u << kForceDipShared)) | 1u << kForceLockDip |
                   (event.shared_edge ? 1u << kForceDipShared : 0u);
        r.timed.push_back({kForceLockDip, r.ctrl_cycles + 4, tb::Domain::Core, false});
        break;
    case tb::Action::Write:
    case tb::Action::Read:
        if (event.stopped)
            r.deferred.push_back(event);
        else if (event.action == tb::Action::Write) {
            note_schedule_write(event.addr, event.value);
            queue_write(event.addr, event.value);
        }
        else
            expect_read(event.addr, event.value, event.mask, "read by the case");
        return;
    case tb::Action::HostWrite:
        if (event.addr == kRegSchedCtrl && r.c.half1_list >= 0)
            leave_for_list();
        note_schedule_write(event.addr, event.value);
        queue_op(request_op(make_request(host::REG_WRITE, event.addr, {event.value}), expect_status(event.status),
                            run_clear_done(event.addr, event.value)));
        return;
    case tb::Action::HostRead: {
        uint32_t addr = event.addr, value = event.value, mask = event.mask;
        queue_op(request_op(make_request(host::REG_READ, 1u << 16 | addr), expect_status(host::OK, 1),
                            [addr, value, mask](const host::Response &response) {
                                if ((word_of(response, 0) & mask) != (value & mask)) {
                                    char text[128];
                                    std::snprintf(text, sizeof text, "register 0x%03X: expected %08X, got %08X", addr,
                                                  value & mask, word_of(response, 0) & mask);
                                    runner->fail(text);
                                }
                            }));
        return;
    }
    case tb::Action::HostPoll:
        queue_poll(event.addr, event.value, event.mask, now_us());
        return;
    case tb::Action::HostSched:
        // The model plays the case's list only, so the stream is not compared
        // once the case loads another
        if (event.list >= 0 && event.status == host::OK) {
            Runner::ListLoad load;
            load.half = event.half;
            load.list = event.list;
            r.list_loads.push_back(load);
            leave_for_list();
        }
        queue_sched_write(event.half, event.status, event.unconfirmed, event.list);
        return;
    case tb::Action::HostTable:
        queue_table_write(event.half, event.status, event.table_set);
        return;
    case tb::Action::HostTableWord:
        queue_table_word(event.half, event.addr, event.status, event.flip);
        return;
    case tb::Action::HostSwap:
        queue_swap(event.half, event.status);
        return;
    case tb::Action::HostBanks:
    case tb::Action::HostBanksPoll:
        queue_bank_status(event.value, event.mask, event.action == tb::Action::HostBanksPoll, now_us());
        return;
    case tb::Action::PhyLink:
        r.phy->set_link(event.value);
        r.notes.push_back(std::string("PHY link ") + (event.value ? "up" : "down") + " at " +
                          std::to_string(now_us()) + " us");
        return;
    case tb::Action::SinkIrq:
        if (event.after == tb::After::Resume)
            ++r.stops;
        r.sink->irq(now_us() * 1e6, event.drop);
        break;
    case tb::Action::StopCounters:
        r.deferred.push_back(event);
        return;
    case tb::Action::SinkUnplug:
        if (event.after == tb::After::Resume)
            ++r.stops;
        r.sink->unplug(now_us() * 1e6, event.length);
        r.unplug_us = now_us();
        r.replug_us = now_us() + event.length;
        r.idle_us = -1;
        r.idle_snapshot = r.unplug_checked = false;
        break;
    }
    if (event.action != tb::Action::Stall)
        r.check->expect(event.after);
    r.fresh_pending = event.after == tb::After::Fresh;
}

}  // namespace

// The core took a table swap with the first word of a frame
extern "C" void tb_swap_taken(unsigned int frame, svBit bank)
{
    Runner &r = *runner;
    int set = r.bank_set[bank ? 1 : 0];
    if (r.check)
        r.check->swap_taken(frame, set < 0 ? r.c.tables : r.c.table_sets[set]);
    r.checkpoint_swaps.push_back({frame, set});
    r.active_set = set;
    ++r.swaps_taken;
    r.notes.push_back("core took the swap to bank " + std::to_string(bank ? 1 : 0) + " at frame " +
                      std::to_string(frame));
}

// Each side of the schedule path reset changes at an edge of its own clock
// or together with its domain's reset
extern "C" void tb_path_reset(unsigned int side, svBit level, svBit at_edge, svBit domain_reset, double now)
{
    Runner &r = *runner;
    ++r.path_changes[side & 1];
    if (at_edge || domain_reset)
        return;
    const char *clock = side ? "clk_sram" : "clk_core";
    char text[200];
    std::snprintf(text, sizeof text, "schedule path reset, %s side: %s at %.3f ns, not caused by a %s edge and "
                  "with %s released", clock, level ? "released" : "asserted", now * 1e-3, clock,
                  side ? "rst_sram_n" : "rst_core_n");
    r.fail(text);
}

// Core cycles in IDLE after a core reset release, which the 128b/132b lane
// counts from
static void fresh_checkpoints();

extern "C" void tb_core_start(unsigned int idle_cycles)
{
    Runner &r = *runner;
    if (r.check)
        r.check->core_started(idle_cycles);

    r.streamed = false;
    fresh_checkpoints();
}

// The ring is kept through a resume only. A resumed run gets a model
// restarted at the same resume point, because its lanes drop the events
// that they logged before the stop, and its checkpoint keys skip them.
static void fresh_checkpoints()
{
    Runner &r = *runner;
    r.fresh_first = !r.resume_found && !r.c.uhbr;
    if (!r.resume_found) {
        r.ring.clear();
        r.stale_ring = r.settled_ring = 0;
    }
    r.run_start = true;
    r.model_checkpoints.clear();
    r.checkpoint_model.reset();
    r.checkpoint_origin = 0;
    if (!r.c.uhbr) {
        r.checkpoint_model.reset(new dpm::Link8b10bResume(r.active_set < 0 ? r.c.tables : r.c.table_sets[r.active_set],
                                                          r.c.config, &r.c.schedule));
        if (r.check && r.check->expected() == tb::After::Resume && r.check->resume_ready()) {
            r.checkpoint_model->restart(r.check->resume_point());
            r.checkpoint_origin = r.check->resume_point().checkpoint.position;
        }
    }
    r.checkpoint_swaps.clear();
    r.uhbr_model_checkpoints.clear();
    r.uhbr_checkpoint_model.reset();
    if (r.c.uhbr)
        r.uhbr_checkpoint_model.reset(new dpm::LinkUhbrResume(
            r.active_set < 0 ? r.c.tables : r.c.table_sets[r.active_set], r.c.config, &r.c.schedule));
}

// ============================================================================
// Checkpoints and the resume point
// ============================================================================
namespace {

// The model runs ahead of the bus on its own until it has passed a position
const dpm::Checkpoint *model_checkpoint(uint64_t position)
{
    Runner &r = *runner;
    if (!r.checkpoint_model || position < r.checkpoint_origin)
        return nullptr;
    const dpm::LinkConfig &config = r.c.config;
    uint64_t stream = config.align_len + config.tps1_len + config.tps2_len;
    uint64_t limit = stream + (position - r.checkpoint_origin) / 4 + 256;
    while (r.checkpoint_model->cycle() < limit) {
        auto found = r.model_checkpoints.find(position);
        if (found != r.model_checkpoints.end())
            return &found->second;

        // A swap goes in while the model is still in the frame before it
        while (!r.checkpoint_swaps.empty()) {
            uint64_t frame = r.checkpoint_swaps.front().first;
            int set = r.checkpoint_swaps.front().second;
            bool started = r.checkpoint_model->cycle() > stream;
            uint64_t next = r.checkpoint_model->frame();
            bool due = frame == 0 ? !started : started && next + 1 == frame;
            bool late = frame == 0 ? started : started && next + 1 > frame;
            if (late) {
                r.fail("checkpoint model passed the start of frame " + std::to_string(frame) +
                       " before the core took its swap");
                r.checkpoint_swaps.pop_front();
                continue;
            }
            if (!due)
                break;
            r.checkpoint_model->swap_tables(set < 0 ? r.c.tables : r.c.table_sets[set]);
            r.checkpoint_swaps.pop_front();
        }
        r.checkpoint_model->step();
        for (const dpm::Checkpoint &point : r.checkpoint_model->checkpoints())
            r.model_checkpoints.emplace(point.position, point);
    }
    auto found = r.model_checkpoints.find(position);
    return found == r.model_checkpoints.end() ? nullptr : &found->second;
}

// The 128b/132b checkpoints do not depend on the cycle timing of the run
const dpm::UhbrCheckpoint *model_uhbr_checkpoint(uint64_t position)
{
    Runner &r = *runner;
    if (!r.uhbr_checkpoint_model)
        return nullptr;
    const dpm::LinkConfig &config = r.c.config;
    uint64_t limit = config.align_len + config.tps1_len + config.tps2_len + position / dpm::UHBR_SLOTS + 256;
    while (r.uhbr_checkpoint_model->cycle() < limit) {
        auto found = r.uhbr_model_checkpoints.find(position);
        if (found != r.uhbr_model_checkpoints.end())
            return &found->second;
        r.uhbr_checkpoint_model->step();
        for (const dpm::UhbrCheckpoint &point : r.uhbr_checkpoint_model->checkpoints())
            r.uhbr_model_checkpoints.emplace(point.position, point);
    }
    auto found = r.uhbr_model_checkpoints.find(position);
    return found == r.uhbr_model_checkpoints.end() ? nullptr : &found->second;
}

std::string key_text(bool valid, const dpm::FetchKey &key)
{
    if (!valid)
        return "none";
    return std::to_string(key.iteration) + "/" + std::to_string(key.index);
}

}  // namespace

extern "C" void tb_checkpoint(long long position, unsigned int frame, unsigned int line, unsigned int slot,
                              unsigned int bs_count, svBit key_valid, unsigned int iteration, unsigned int index)
{
    Runner &r = *runner;
    Runner::RingEntry entry;
    entry.position = static_cast<uint64_t>(position);
    entry.stream.frame = frame;
    entry.stream.line = line;
    entry.stream.slot = slot;
    entry.stream.blanking_starts = bs_count;
    entry.has_key = key_valid;
    entry.key = {iteration, index};
    char text[320];
    // A resumed run pushes its restart checkpoint again
    bool again = r.run_start && r.resume_found && !r.ring.empty() && entry.position == r.restart_checkpoint;
    r.run_start = false;
    uint64_t spacing = r.c.uhbr ? dpm::UHBR_CHECKPOINT_SLOTS : dpm::CHECKPOINT_SLOTS;
    if (entry.position % spacing ||
        (!r.ring.empty() && !again && entry.position != r.ring.back().position + spacing)) {
        std::snprintf(text, sizeof text, "checkpoint at position %llu after %llu",
                      static_cast<unsigned long long>(entry.position),
                      static_cast<unsigned long long>(r.ring.empty() ? 0 : r.ring.back().position));
        r.fail(text);
    }
    r.ring.push_back(entry);
    if (r.clear_pending)
        r.settled_ring = r.ring.size();

    // A fresh stream starts at lane position 0
    if (r.fresh_first && entry.position != 0) {
        std::snprintf(text, sizeof text, "checkpoint at position %llu is the first of a fresh stream, which starts "
                      "at lane position 0", static_cast<unsigned long long>(entry.position));
        r.fail(text);
    }
    r.fresh_first = false;

    // The LFSR and SYNC phase of a 128b/132b checkpoint do not reach the
    // testbench, so the fields that both codings hold are compared
    dpm::Checkpoint uhbr_point;
    const dpm::Checkpoint *model = nullptr;
    if (r.c.uhbr) {
        if (const dpm::UhbrCheckpoint *found = model_uhbr_checkpoint(entry.position)) {
            uhbr_point.position = found->position;
            uhbr_point.stream = found->stream;
            uhbr_point.has_key = found->has_key;
            uhbr_point.key = found->key;
            model = &uhbr_point;
        }
    } else {
        model = model_checkpoint(entry.position);
    }
    if (!model) {
        std::snprintf(text, sizeof text, "checkpoint at position %llu: the model has none there",
                      static_cast<unsigned long long>(entry.position));
        r.fail(text);
        return;
    }
    ++r.checkpoints_compared;
    const dpm::StreamState &s = model->stream;
    // The model plays one list from the stream start, which only the cases
    // with a clock stop keep to, so only they compare the keys
    bool stopping = std::any_of(r.c.events.begin(), r.c.events.end(),
                                [](const tb::CaseEvent &event) { return event.action == tb::Action::ClockStop; });
    bool keys_differ = stopping && !r.run_cleared && (entry.has_key != model->has_key || (entry.has_key && !(entry.key == model->key)));
    if (s.frame != frame || s.line != line || s.slot != slot || s.blanking_starts % 512 != bs_count || keys_differ) {
        std::snprintf(text, sizeof text,
                      "checkpoint at position %llu: frame %u line %u slot %u BS %u key %s, model frame %llu "
                      "line %u slot %u BS %llu key %s",
                      static_cast<unsigned long long>(entry.position), frame, line, slot, bs_count,
                      key_text(entry.has_key, entry.key).c_str(), static_cast<unsigned long long>(s.frame), s.line,
                      s.slot, static_cast<unsigned long long>(s.blanking_starts % 512),
                      key_text(model->has_key, model->key).c_str());
        r.fail(text);
    }
}

// Running disparity of each lane ahead of a lane position of the stream,
// from the unskewed codes of a fresh model. Any unbalanced code sets it, so
// the value at the model's start does not matter.
std::array<bool, 4> disparity_before(uint64_t position)
{
    Runner &r = *runner;
    const dpm::LinkConfig &config = r.c.config;
    std::vector<dpm::TrainEvent> train = r.c.rearm ? r.c.train : std::vector<dpm::TrainEvent>{};
    dpm::Link8b10b link(r.c.tables, config, &r.c.schedule, position ? r.c.train : train);
    uint64_t stream = config.align_len + config.tps1_len + config.tps2_len;
    std::array<bool, 4> rd{};
    for (uint64_t cycle = 0; 4 * cycle < 4 * stream + position; ++cycle) {
        link.step();
        for (unsigned lane = 0; lane < 4; ++lane)
            for (unsigned slot = 0; slot < 4; ++slot)
                if (4 * cycle + slot < 4 * stream + position)
                    rd[lane] = dpm::disparity_after(link.unskewed()[lane][slot], rd[lane]);
    }
    return rd;
}

// R must lie at or below every event of the run that the card had not seen
// and that the stream had reached, and never at an event that the card saw.
// The checkpoint must be the latest of the ring at or before R.
extern "C" void tb_resume_point(svBit found, svBit from_event, long long position, long long checkpoint,
                                long long stop_position, unsigned int marked, long long mark0, long long mark1,
                                long long mark2, long long mark3)
{
    std::array<bool, 4> mark_valid{};
    std::array<dpm::FetchKey, 4> mark_key{};
    std::array<long long, 4> marks{mark0, mark1, mark2, mark3};
    for (unsigned lane = 0; lane < 4; ++lane) {
        mark_valid[lane] = marked >> lane & 1;
        mark_key[lane] = {static_cast<uint64_t>(marks[lane]) >> 19, static_cast<uint64_t>(marks[lane]) & 0x7FFFF};
    }
    Runner &r = *runner;
    ++r.resume_points;
    r.resume_found = found;
    r.restart_checkpoint = static_cast<uint64_t>(checkpoint);
    uint64_t resume = static_cast<uint64_t>(position);
    uint64_t stop = static_cast<uint64_t>(stop_position);
    char text[240];

    // The bus after the realignment is compared with the resume model
    if (r.check->expected() == tb::After::Resume) {
        std::string why;
        if (!found && r.c.uhbr)
            r.fail("128b/132b resume point R " + std::to_string(resume) + " found no checkpoint in a ring of " +
                   std::to_string(std::min<size_t>(r.ring.size(), dpm::CHECKPOINT_RING)) +
                   ", so the resumed stream cannot be checked");
        else if (!found)
            r.fail("resume point R " + std::to_string(resume) + " found no checkpoint");
        else if (!r.check->stop_at(stop, resume, from_event, static_cast<uint64_t>(checkpoint), mark_valid,
                                   mark_key, &why))
            r.fail("resume model: " + why);
        else {
            r.notes.push_back("resume model stopped with confirmation depth " +
                              std::to_string(r.check->stop_depth()));
            // The stop logs these records, and the resumed run repeats the rest
            if (!r.stop_logs.empty() && !r.stop_logs.back().reported) {
                r.stop_logs.back().has_point = true;
                r.stop_logs.back().point = r.check->resume_point();
            }
        }
    }

    // A checkpoint taken before a RUN clear is never used. One that entered
    // the ring while the clear was on its way may be used or not.
    const Runner::RingEntry *latest = nullptr;
    const Runner::RingEntry *settled = nullptr;
    const Runner::RingEntry *stale = nullptr;
    size_t first = r.ring.size() > dpm::CHECKPOINT_RING ? r.ring.size() - dpm::CHECKPOINT_RING : 0;
    for (size_t i = first; i < r.ring.size(); ++i) {
        if (r.ring[i].position > resume)
            continue;
        if (i >= r.stale_ring)
            latest = &r.ring[i];
        if (i >= r.settled_ring)
            settled = &r.ring[i];
        if (i < r.stale_ring)
            stale = &r.ring[i];
    }
    auto chosen = [&](const Runner::RingEntry *entry) {
        return static_cast<bool>(found) == (entry != nullptr) &&
               (!entry || entry->position == static_cast<uint64_t>(checkpoint));
    };
    if (!chosen(latest) && !chosen(settled)) {
        std::snprintf(text, sizeof text, "resume point R %llu: checkpoint %s %llu, the ring's latest at or before R is %s %llu",
                      static_cast<unsigned long long>(resume), found ? "at" : "none,",
                      static_cast<unsigned long long>(checkpoint), latest ? "at" : "none,",
                      static_cast<unsigned long long>(latest ? latest->position : 0));
        std::string why = text;
        if (found && stale && stale->position == static_cast<uint64_t>(checkpoint))
            why += ", and the checkpoint at " + std::to_string(stale->position) +
                   " entered the ring before RUN was cleared";
        r.fail(why);
    }
    if (!from_event && resume != stop)
        r.fail("resume point R " + std::to_string(resume) + " without an unconfirmed event, stop position " +
               std::to_string(stop));

    // STOP_POS is the assembly's last word, which runs ahead of the card by
    // the lane pipeline, the gearbox FIFO and the words lost at the stop
    if (!r.stop_logs.empty() && !r.stop_logs.back().reported && r.stop_logs.back().positioned &&
        (stop < r.stop_logs.back().last_position || stop > r.stop_logs.back().last_position + 4 * kStopLeadWords)) {
        std::snprintf(text, sizeof text, "stop %zu: stop position %llu, the card's last word carried position %llu, "
                      "so it must lie from there to %u words beyond", r.stop_logs.size(),
                      static_cast<unsigned long long>(stop),
                      static_cast<unsigned long long>(r.stop_logs.back().last_position), kStopLeadWords);
        r.fail(text);
    }
    if (r.c.uhbr) {
        std::snprintf(text, sizeof text, "resume point %llu: R %llu (%s), checkpoint %llu, stop position %llu",
                      static_cast<unsigned long long>(r.resume_points), static_cast<unsigned long long>(resume),
                      from_event ? "unconfirmed event" : "stop position", static_cast<unsigned long long>(checkpoint),
                      static_cast<unsigned long long>(stop));
        r.notes.push_back(text);
        return;
    }

    // The model of the run is taken past the stop position for its records
    if (!r.checkpoint_model) {
        r.fail("resume point in a run without a checkpoint model");
        return;
    }
    model_checkpoint(stop - stop % dpm::CHECKPOINT_SLOTS + dpm::CHECKPOINT_SLOTS);
    const std::vector<dpm::EventRecord> *records = &r.checkpoint_model->records();
    uint64_t seen = r.check->words();
    uint64_t lowest_unseen = ~0ull;
    bool at_event = false;
    for (const dpm::EventRecord &record : *records) {
        // The checkpoint model plays from position 0, also in a resumed run
        if (record.point == dpm::TRAINING || record.status == dpm::LATE || record.status == dpm::MALFORMED ||
            record.abs_pos < r.check->origin())
            continue;
        uint64_t word = r.check->record_word(record);
        if (record.abs_pos == resume)
            at_event = true;
        if (word < seen && record.abs_pos == resume && from_event) {
            std::snprintf(text, sizeof text, "resume point R %llu is an event that the card saw in word %llu of %llu",
                          static_cast<unsigned long long>(resume), static_cast<unsigned long long>(word),
                          static_cast<unsigned long long>(seen));
            r.fail(text);
        }
        if (word >= seen + kQuietWords && record.abs_pos <= stop)
            lowest_unseen = std::min(lowest_unseen, record.abs_pos);
    }
    if (from_event && !at_event)
        r.fail("resume point R " + std::to_string(resume) + " is no event of the model");
    if (resume > lowest_unseen)
        r.fail("resume point R " + std::to_string(resume) + " above the unseen event at " +
               std::to_string(lowest_unseen));
    // The retraining ends on the disparity of a first TPS2, which the
    // restart must run on from, whatever the checkpoint's stream had
    if (r.c.disparity_change && found) {
        std::array<bool, 4> trained = disparity_before(0);
        std::array<bool, 4> stream = disparity_before(static_cast<uint64_t>(checkpoint));
        std::string lanes;
        for (unsigned lane = 0; lane < 4; ++lane)
            if (trained[lane] != stream[lane])
                lanes += (lanes.empty() ? "" : " ") + std::to_string(lane);
        if (lanes.empty())
            r.fail("restart at " + std::to_string(checkpoint) +
                   ": the checkpoint's stream and the retraining have the same disparity on every lane");
        else
            r.notes.push_back("restart at " + std::to_string(checkpoint) + ": disparity differs from the "
                              "checkpoint's stream on lanes " + lanes);
    }

    if (!r.stop_logs.empty() && !r.stop_logs.back().reported) {
        Runner::StopLog &log = r.stop_logs.back();
        log.reported = true;
        log.position = stop;
        log.checkpoint = static_cast<uint64_t>(checkpoint);
        log.new_rate = r.rate_code;
        for (const dpm::EventRecord &record : *records)
            if (record.abs_pos >= log.origin)
                log.records.push_back(record);
        if (latest) {
            log.has_key = latest->has_key;
            log.key = latest->key;
        }
        log.run_cleared = r.run_cleared;
        log.empty_half = r.half_count[r.run_half] == 0;
        log.half = r.run_cleared ? r.run_half : 0;
        log.gen = r.run_cleared ? r.half_gen[r.run_half] : r.c.schedule.gen;
    }
    std::snprintf(text, sizeof text, "resume point %llu: R %llu (%s), checkpoint %llu, stop position %llu, %llu words seen",
                  static_cast<unsigned long long>(r.resume_points), static_cast<unsigned long long>(resume),
                  from_event ? "unconfirmed event" : "stop position", static_cast<unsigned long long>(checkpoint),
                  static_cast<unsigned long long>(stop), static_cast<unsigned long long>(seen));
    r.notes.push_back(text);
}

// The ring is read from its LUT RAM during the scan and must not be written
extern "C" void tb_ring_scan_write()
{
    runner->fail("checkpoint written into the ring while the resume scan reads it");
}

// The resume marker's copy of the lanes' flag latency
extern "C" void tb_marker_delay(svBit agree)
{
    Runner &r = *runner;
    ++r.marker_cycles;
    if (!agree && r.marker_misses++ == 0)
        r.fail("the resume marker delay differs from the latency of the lanes' bus flags");
}

// The restart key must hold while the prefetch seeks its restart position.
// The probe is absent from the netlist run.
extern "C" void tb_seek_probe()
{
    runner->seek_probe = true;
}

extern "C" void tb_seek_check(svBit held, long long seen, long long before)
{
    Runner &r = *runner;
    ++r.seek_cycles;
    if (!held) {
        char text[160];
        std::snprintf(text, sizeof text, "restart key changed from %013llX to %013llX while the prefetch seeks",
                      static_cast<unsigned long long>(before), static_cast<unsigned long long>(seen));
        r.fail(text);
    }
}

// The lanes' mark copies may change only while the clk_core side of the
// path reset is asserted, and a load may be answered only once every issue
// entry written before the request has been taken. A void answer must wait
// as well, because it voids the marks in clk_ctrl, and a record taken after
// it would set them again. The probe is absent from the netlist run.
extern "C" void tb_mark_copy(svBit held, unsigned int lane, long long before, long long after)
{
    Runner &r = *runner;
    ++r.mark_changes;
    if (!held) {
        char text[200];
        std::snprintf(text, sizeof text, "lane %u mark copy changed from %013llX to %013llX while the schedule path "
                      "ran in clk_core", lane, static_cast<unsigned long long>(before),
                      static_cast<unsigned long long>(after));
        r.fail(text);
    }
}

extern "C" void tb_mark_answer(svBit live, unsigned int lane, long long written, long long taken)
{
    Runner &r = *runner;
    if (lane == 0)
        ++r.mark_answers[live ? 1 : 0];
    if (taken < written) {
        char text[200];
        std::snprintf(text, sizeof text, "%s marks loaded while lane %u had taken %lld of the %lld issue entries "
                      "written before the request", live ? "live" : "void", lane, taken, written);
        r.fail(text);
    }
}

// Static registers and armed training entries must not be written while the
// link runs. The host side is checked in tb_ctrl_tick as its writes are acked.
namespace {

uint32_t armed_entries = 0;
std::array<uint64_t, 4> armed_fields{};

// LINK_CFG.AUTO crosses with LINK_CMD, so a back-door write of LINK_CFG
// that changes AUTO alone may come while the link runs
void check_write(uint32_t addr, const char *master, int64_t data = -1)
{
    Runner &r = *runner;
    bool is_static = addr == 0x002 || (addr >= 0x004 && addr <= 0x006) || (addr >= 0x008 && addr <= 0x00B);
    if (addr == kRegLinkCfg && data >= 0) {
        is_static = is_static && ((static_cast<uint32_t>(data) ^ link_cfg_written) & 0xF) != 0x8;
        link_cfg_written = static_cast<uint32_t>(data);
    }
    char text[128];
    if (is_static && core_running && !r.c.static_writes) {
        std::snprintf(text, sizeof text, "%s wrote static register 0x%03X while the link runs", master, addr);
        r.fail(text);
    }
}

}  // namespace

// A master holds req until the cycle in which ack is high
extern "C" void tb_ctrl_monitor(svBit cpu_write, unsigned int cpu_addr, svBit host_req, svBit host_ack,
                                svBit host_write, unsigned int host_addr, svBit running, unsigned int armed,
                                long long fields0, long long fields1, long long fields2, long long fields3)
{
    core_running = running;
    if (runner->eth->breakage == "bus" && host_ack && runner->host_accesses == 4)
        host_req = 0;
    if (host_ack) {
        ++runner->host_accesses;
        if (!host_req && runner->c.ethernet)
            runner->fail("host port dropped req before the ack of its access to 0x" + std::to_string(host_addr));
        if (host_write && runner->c.ethernet)
            check_write(static_cast<uint32_t>(host_addr), "host");
    }
    const uint64_t fields[4] = {static_cast<uint64_t>(fields0), static_cast<uint64_t>(fields1),
                                static_cast<uint64_t>(fields2), static_cast<uint64_t>(fields3)};
    for (unsigned entry = 0; entry < 4; ++entry) {
        bool was = armed_entries >> entry & 1;
        bool is = static_cast<uint32_t>(armed) >> entry & 1;
        if (was && is && fields[entry] != armed_fields[entry])
            runner->fail("fields of armed training entry " + std::to_string(entry) + " changed");
        armed_fields[entry] = fields[entry];
    }
    armed_entries = static_cast<uint32_t>(armed);
    if (cpu_write)
        check_write(static_cast<uint32_t>(cpu_addr), "CPU");
}

extern "C" void tb_ctrl_tick(svBit ack, unsigned int rdata, svBit *req, svBit *we, unsigned int *addr,
                             unsigned int *wdata, unsigned int *forces)
{
    Runner &r = *runner;
    ++r.ctrl_cycles;
    bool ctrl_in_reset = r.forces & (1u << static_cast<unsigned>(tb::Domain::Ctrl));

    // Transfer in flight, back door only
    if (r.c.ethernet) {
    } else if (r.active) {
        if (ack) {
            if (ctrl_in_reset)
                r.fail("register port acknowledged a transfer while ctrl was in reset");
            r.active = false;
            r.gap = 1;
            if (r.current.write)
                check_write(r.current.addr, "host", r.current.data);
            if (r.current.write && r.current.addr == kRegSchedCtrl && !(r.current.data & 1u))
                run_clear_answered();
            if (r.current.done)
                r.current.done(static_cast<uint32_t>(rdata));
            if (r.after_reset_read && !r.current.write) {
                r.after_reset_read = false;
                if (r.ctrl_cycles > r.after_reset_deadline)
                    r.fail("access after the " + r.after_reset_name + " reset took too long");
                // The register file is back at its reset values, so the link
                // is configured again as for a first start
                if (r.fresh_pending) {
                    r.fresh_pending = false;
                    r.bring_up = 0;
                    r.stage = Stage::WaitCtrl;
                }
            }
        } else if (!ctrl_in_reset && ++r.wait > kAckTimeout) {
            char text[96];
            std::snprintf(text, sizeof text, "register 0x%03X: no acknowledge in %u cycles", r.current.addr,
                          kAckTimeout);
            r.fail(text);
            r.active = false;
            r.stage = Stage::Done;
        }
    } else if (r.gap) {
        --r.gap;
    } else if (!r.queue.empty()) {
        r.current = r.queue.front();
        r.queue.pop_front();
        r.active = true;
        r.wait = 0;
    } else if (ack) {
        r.fail("register port acknowledged with no request");
    }

    if (r.control_moved_us >= 0 && now_us() > r.control_moved_us + kControlsUs) {
        char text[200];
        std::snprintf(text, sizeof text, "%s at %.4f us while link control stayed up (link_up still high %.1f us later)",
                      r.control_moved.c_str(), r.control_moved_us, kControlsUs);
        r.fail(text);
        r.control_moved_us = -1;
    }

    // Timed forces end; the first cycle after a reset carries an access
    for (size_t i = 0; i < r.timed.size();) {
        if (r.timed[i].late_mark && r.ctrl_cycles == r.timed[i].late_mark)
            r.timed[i].reads_at_mark = r.sram_reads;
        if (r.ctrl_cycles < r.timed[i].until) {
            ++i;
            continue;
        }
        Runner::Timed done = r.timed[i];
        r.forces &= ~(1u << done.bit);
        r.timed.erase(r.timed.begin() + static_cast<long>(i));
        if (done.late_mark) {
            if (r.sram_reads != done.reads_at_mark)
                r.fail("SRAM reads went on in the last quarter of a stall: " +
                       std::to_string(r.sram_reads - done.reads_at_mark));
        }
        if (done.reset && r.c.ethernet) {
            // Over Ethernet the access after a link or SRAM reset is a STATUS
            // read, and an Ethernet reset is followed by its own request
            if (done.domain != tb::Domain::EthTx && done.domain != tb::Domain::EthRx)
                queue_read(kRegStatus, [](uint32_t) {
                    Runner &run = *runner;
                    if (run.fresh_pending) {
                        run.fresh_pending = false;
                        run.bring_up = 0;
                        run.stage = Stage::WaitCtrl;
                    }
                }, true);
        } else if (done.reset) {
            r.after_reset_read = true;
            r.after_reset_deadline = r.ctrl_cycles + kAfterResetAck;
            r.after_reset_name = tb::domain_name(done.domain);
            if (done.domain != tb::Domain::Ctrl && !r.active) {
                queue_read(kRegStatus, nullptr, true);
                r.current = r.queue.front();
                r.queue.pop_front();
                r.active = true;
                r.wait = 0;
                r.gap = 0;
            }
        }
    }

    // Stages
    switch (r.stage) {
    case Stage::WaitCtrl:
        if (++r.bring_up > kBringUpCycles) {
            r.fail(r.c.ethernet && !r.synced ? "host port never answered the first NOP"
                                             : "register port never returned the ID");
            r.stage = Stage::Done;
        } else if (r.c.ethernet && !r.synced) {
        } else if (r.c.host_checks && !r.checks_done && !r.active && r.queue.empty()) {
            r.checks_done = true;
            queue_host_checks();
        } else if (!r.active && r.queue.empty()) {
            queue_read(kRegId, [](uint32_t value) {
                if (value == kIdValue && runner->stage == Stage::WaitCtrl) {
                    configure();
                    runner->stage = Stage::Configure;
                }
            });
        }
        break;
    case Stage::Configure:
        if (!r.active && r.queue.empty())
            r.stage = Stage::Start;
        break;
    case Stage::Start:
        if (!r.card_running)
            r.card_restart_ps = 1;
        if (r.card_start_ps < 0)
            r.card_start_ps = now_us() * 1e6;
        if (r.c.link_cmd_host) {
            queue_write(kRegLinkCmd, 1);
            r.host_train = Runner::HostTrain::Align;
            r.card_locked = false;
        }
        r.segments_at_start = r.check->segments();
        r.stage = r.c.train.empty() ? Stage::Run : Stage::LinkUp;
        break;
    case Stage::LinkUp:
        // Training entries are armed once the link is up, ahead of its patterns
        if (!r.active && r.queue.empty())
            queue_read(kRegStatus, [](uint32_t value) {
                if ((value & 4) && runner->stage == Stage::LinkUp)
                    runner->stage = Stage::Arm;
            });
        break;
    case Stage::Arm:
        if (!r.active && r.queue.empty()) {
            if (r.check->segments() != r.segments_at_start)
                r.fail("link left ALIGN before the training entries were armed");
            for (size_t i = 0; i < r.c.train.size(); ++i) {
                const dpm::TrainEvent &t = r.c.train[i];
                uint32_t base = kRegTrainCtrl0 + 4 * static_cast<uint32_t>(i);
                queue_write(base, 1u | t.lane << 1 | t.pattern << 3);
            }
            for (size_t i = 0; i < r.c.train.size(); ++i) {
                const dpm::TrainEvent &t = r.c.train[i];
                uint32_t base = kRegTrainCtrl0 + 4 * static_cast<uint32_t>(i);
                expect_read(base, 1u | t.lane << 1 | t.pattern << 3, 0x3F, "TRAIN_CTRL armed");
            }
            r.stage = Stage::Run;
        }
        break;
    case Stage::Run:
        // Watchdog: words must keep coming unless the card clock is stopped
        if (r.total_words != r.last_words || !r.card_running || !r.timed.empty() || (r.sink && r.sink->training()) ||
            (r.c.card_start_rate >= 0 && r.total_words == 0)) {
            r.last_words = r.total_words;
            r.last_progress = r.ctrl_cycles;
        } else if (r.ctrl_cycles > r.last_progress + kStallLimit) {
            static const char *const states[] = {"idle", "hunting", "aligning", "in data"};
            static const char *const link_states[] = {"IDLE", "ALIGN", "TPS1", "TPS2", "TPS3", "TPS4", "STREAM", "7"};
            r.fail("no bus word for " + std::to_string(kStallLimit) + " ctrl cycles after " +
                   std::to_string(r.total_words) + " words, card " +
                   states[static_cast<int>(r.card->state())] + ", link state " + link_states[r.link_state & 7]);
            r.stage = Stage::Done;
            break;
        }
        // Link state trace on request
        if (r.verbose && r.ctrl_cycles % 500 == 0 && r.queue.empty() && !r.active)
            queue_read(kRegStatus, [](uint32_t value) {
                if (value != runner->last_status)
                    std::printf("%10.3f us  STATUS %08X, %llu words\n", now_us(), value,
                                static_cast<unsigned long long>(runner->total_words));
                runner->last_status = value;
            });
        // The prefetch may fill for a while after the link stops, so the
        // schedule is taken as held once 200 us have passed
        if (r.idle_us >= 0 && !r.idle_snapshot && now_us() > r.idle_us + 200) {
            r.idle_snapshot = true;
            r.idle_reads = r.sram_reads;
        }
        if (r.unplug_us >= 0 && !r.unplug_checked && now_us() > r.replug_us) {
            r.unplug_checked = true;
            char text[160];
            if (r.idle_us < 0)
                r.fail("unplug: the bus never went idle while HPD was low");
            else if (!r.idle_snapshot)
                r.fail("unplug: the bus went idle too late to check the schedule");
            else if (r.sram_reads != r.idle_reads)
                r.fail("unplug: " + std::to_string(r.sram_reads - r.idle_reads) +
                       " SRAM reads while the link was idle");
            std::snprintf(text, sizeof text, "unplug at %.1f us, bus idle at %.1f us, replug at %.1f us", r.unplug_us,
                          r.idle_us, r.replug_us);
            r.notes.push_back(text);
        }

        run_card_start();
        run_host_training();

        // The firmware stops a running link before it trains a sink that
        // is plugged in, and the stream resumes after the training
        if (r.sink && r.c.sink_settings.plug_us > 0 && !r.plugged && now_us() >= r.c.sink_settings.plug_us) {
            r.plugged = true;
            ++r.stops;
            r.check->expect(tb::After::Resume);
        }

        // With a sink the words of a case count from the first trained
        // segment that the model follows
        if (r.sink && !r.stream_known && r.check->comparing() && !r.check->waiting()) {
            r.stream_known = true;
            r.stream_from = r.total_words;
        }
        while (r.next_event < r.c.events.size() && r.total_words >= r.stream_from + r.c.events[r.next_event].word &&
               (!r.sink || r.stream_known)) {
            const tb::CaseEvent &event = r.c.events[r.next_event++];
            if (event.align_words)
                r.align_waiting.push_back({event, r.card->alignments()});
            else
                start_case_event(event);
        }

        // Events timed in words of the next ALIGN
        for (auto waiting = r.align_waiting.begin(); waiting != r.align_waiting.end();) {
            const tb::CaseEvent &event = waiting->first;
            bool later = r.card->alignments() > waiting->second;
            bool aligning = r.card->state() == tb::CardModel::State::Align;
            if (later && aligning && r.card->align_words() >= event.align_words) {
                tb::CaseEvent now = event;
                now.align_words = 0;
                start_case_event(now);
            } else if (later && !aligning && r.card->state() == tb::CardModel::State::Data) {
                r.fail("case event at word " + std::to_string(event.word) + " waited for " +
                       std::to_string(event.align_words) + " words of ALIGN, which ended after " +
                       std::to_string(r.card->align_words()));
            } else {
                ++waiting;
                continue;
            }
            waiting = r.align_waiting.erase(waiting);
        }

        // Accesses that wait until the card clock has stopped and the link is down
        if (!r.deferred.empty() && !r.card_running && !core_running && !r.stop_requested) {
            for (const tb::CaseEvent &event : r.deferred) {
                if (event.action == tb::Action::Write && event.addr == kRegLinkCfg)
                    r.rate_code = event.value & 3;
                if (event.action == tb::Action::Write) {
                    note_schedule_write(event.addr, event.value);
                    queue_write(event.addr, event.value);
                } else if (event.action == tb::Action::StopCounters)
                    queue_stop_counts();
                else
                    expect_read(event.addr, event.value, event.mask, "read by the case with the link down");
            }
            r.deferred.clear();
        }

        // Training entries armed again once the link is back up
        if (r.rearm_pending && !r.active && r.queue.empty()) {
            if (!core_running && !r.card_running)
                r.rearm_saw_down = true;
            if (r.rearm_saw_down)
                queue_read(kRegStatus, [](uint32_t value) {
                    Runner &run = *runner;
                    if (!(value & 4) || !run.rearm_pending)
                        return;
                    run.rearm_pending = false;
                    for (size_t i = 0; i < run.c.train.size(); ++i) {
                        const dpm::TrainEvent &t = run.c.train[i];
                        uint32_t base = kRegTrainCtrl0 + 4 * static_cast<uint32_t>(i);
                        queue_write(base, 1u | t.lane << 1 | t.pattern << 3);
                        expect_read(base, 1u | t.lane << 1 | t.pattern << 3, 0x3F, "TRAIN_CTRL armed again");
                    }
                });
        }
        if (r.sink && (r.sink->busy() || r.next_event < r.c.events.size()))
            r.sink_busy_word = r.total_words;
        if ((!r.sink || r.stream_known) && r.total_words >= r.stream_from + r.c.words &&
            r.total_words >= r.sink_busy_word + kSinkSettleWords && r.next_event == r.c.events.size() &&
            r.align_waiting.empty() && r.timed.empty())
            r.stage = Stage::Quiet;
        break;
    case Stage::Quiet:
        if (!r.active && r.queue.empty() &&
            r.check->quiet_window(r.check->words(), r.c.ethernet ? kHostQuietWords : kQuietWords)) {
            r.final_word = r.check->words();
            final_reads();
            r.stage = Stage::Final;
        }
        break;
    case Stage::Drain:
        // Every record confirmed before the counter reads must reach the host
        if (r.drain_start_us == 0)
            r.drain_start_us = now_us();
        if (!r.active && r.queue.empty() && missing_records(r.final_word).size() <= r.lost &&
            judge_lists(r.final_word, false) == 0) {
            queue_op(request_op(make_request(host::LOG_STOP), expect_status(host::OK), [](const host::Response &) {
                runner->stage = Stage::Done;
            }));
            r.stage = Stage::Final;
        } else if (now_us() > r.drain_start_us + kLogDrainUs) {
            std::vector<std::string> missing = missing_records(r.final_word);
            std::string wait = " did not arrive within " + std::to_string(static_cast<int>(kLogDrainUs)) + " us";
            if (missing.size() > r.lost)
                r.fail("log: " + std::to_string(missing.size()) + " records confirmed before the counter reads" +
                       wait + ", " + std::to_string(r.lost) + " reported lost, first " + missing.front());
            else
                r.fail("log: plays of a list loaded by the case that the stream has passed" + wait);
            r.stage = Stage::Done;
        }
        break;
    case Stage::Final:
    case Stage::Done:
        break;
    }

    bool drive = r.active && !r.c.ethernet;
    *req = drive;
    *we = drive && r.current.write;
    *addr = drive ? r.current.addr : 0;
    *wdata = drive ? r.current.data : 0;
    *forces = r.forces;
}

// ============================================================================
// Sink pins and link states
// ============================================================================
extern "C" void tb_aux_pins(double now, svBit oe, svBit level)
{
    if (runner->sink)
        runner->sink->aux_pins(now, oe, level);
}

// Without a sink the hot-plug pin stays low and AUX quiet
extern "C" void tb_sink_pins(double now, svBit *aux, svBit *hpd, double *hold)
{
    bool aux_level = false;
    bool hpd_level = false;
    double wait = 1e9;
    if (runner->sink)
        runner->sink->drive(now, &aux_level, &hpd_level, &wait);
    *aux = aux_level;
    *hpd = hpd_level;
    *hold = wait;
}

// Every clock-primitive control that link control does not command must
// make link control leave S_UP, or the link would run on a moved clock
extern "C" void tb_clock_controls(double now, svBit eclk_hold, svBit gearing_hold, svBit core_clock_run,
                                  svBit link_up)
{
    Runner &r = *runner;
    const char *moved = eclk_hold && !r.eclk_hold              ? "eclk_hold asserted"
                      : gearing_hold && !r.gearing_hold        ? "gearing_hold asserted"
                      : !core_clock_run && r.core_clock_run    ? "core_clock_run released"
                                                               : nullptr;
    if (moved && link_up && r.control_moved_us < 0) {
        r.control_moved_us = now * 1e-6;
        r.control_moved = moved;
    }
    if (!link_up)
        r.control_moved_us = -1;
    r.eclk_hold = eclk_hold;
    r.gearing_hold = gearing_hold;
    r.core_clock_run = core_clock_run;
    r.link_up = link_up;
}

extern "C" double tb_lock_dip_width()
{
    return runner->dip_width_ps;
}

extern "C" void tb_lock_dip(double now)
{
    Runner &r = *runner;
    ++r.dips_done;
    char text[96];
    std::snprintf(text, sizeof text, "LOCK of the selected link PLL low for %.1f ns at %.4f us", r.dip_width_ps * 1e-3,
                  now * 1e-6);
    r.notes.push_back(text);
}

// A running link that returns to ALIGN without a core reset starts a new
// stream at frame 0, which must start at lane position 0 as well, so the
// checkpoints are checked from an empty ring
extern "C" void tb_link_state(unsigned int cycle, unsigned int state)
{
    Runner &r = *runner;
    r.link_state = state;
    bool pause = state == kLinkAlign && r.streamed;
    r.streamed = state == kLinkStream || (r.streamed && !pause);
    if (pause) {
        r.resume_found = false;
        fresh_checkpoints();
        r.notes.push_back("running stream returned to ALIGN without a core reset at core cycle " +
                          std::to_string(cycle));
    }
    if (r.check)
        r.check->state_change(cycle, state);
}

// ============================================================================
// RGMII pins and the control reset
// ============================================================================
extern "C" svBit tb_back_door()
{
    return !runner->c.ethernet;
}

extern "C" double tb_rxc_half_period()
{
    return 1e12 / (kRxcHz * (1 + kRxcPpm * 1e-6)) / 2;
}

extern "C" void tb_ctrl_release(double now)
{
    runner->ctrl_release_us = now * 1e-6;
}

// The PHY passes no frame while it is held in reset
extern "C" void tb_eth_rx_edge(svBit rising, double now, svBit phy_running, svBit rst_rx_n, svBit rst_tx_n,
                               svBit *ctl, unsigned int *data)
{
    Runner &r = *runner;
    r.eth->hold(!phy_running);
    if (rising && r.c.ethernet) {
        r.tx_in_reset = !rst_tx_n;
        host_pump(now * 1e-6, rst_rx_n, rst_tx_n);
        if (r.c.log)
            process_log();
    }
    uint8_t control = 0;
    uint8_t nibble = 0;
    r.eth->rx_edge(rising, now, &control, &nibble);
    *ctl = control;
    *data = nibble;
}

extern "C" void tb_eth_tx_edge(svBit rising, svBit ctl, unsigned int data, double now)
{
    Runner &r = *runner;
    bool in_reset = r.tx_in_reset || (r.eth->breakage == "txen" && r.eth->received_frames == 4);
    if (rising && ctl && in_reset)
        r.fail("host: TX_EN high while clk_eth_tx is in reset");
    r.eth->tx_edge(rising, ctl, static_cast<uint8_t>(data), now);
}

// ============================================================================
// MDC and MDIO
// ============================================================================
extern "C" void tb_mdc_rising(double now, svBit mdio, svBit *change, svBit *drive, svBit *level, double *delay)
{
    bool on = false;
    bool bit = true;
    *change = runner->phy->rising(now, mdio, &on, &bit, delay);
    *drive = on;
    *level = bit;
}

extern "C" void tb_phy_reset(svBit asserted, double now)
{
    runner->phy->reset(asserted, now);
}

extern "C" void tb_phy_ctrl_reset()
{
    runner->phy->ctrl_reset();
}

extern "C" void tb_mdio_contention(double now)
{
    runner->phy->contention(now);
}

namespace {

// The writes that a case lists are every write the PHY must see, in order
void check_phy_writes()
{
    Runner &r = *runner;
    const std::vector<tb::PhyWrite> &got = r.phy->writes();
    const std::vector<tb::PhyWrite> &expected = r.c.phy_writes;
    char text[160];
    for (size_t i = 0; i < std::max(got.size(), expected.size()); ++i) {
        bool same = i < got.size() && i < expected.size() && got[i].page == expected[i].page &&
                    got[i].reg == expected[i].reg && got[i].value == expected[i].value;
        if (same)
            continue;
        auto describe = [](const std::vector<tb::PhyWrite> &list, size_t index) {
            if (index >= list.size())
                return std::string("none");
            char item[48];
            std::snprintf(item, sizeof item, "page %u register %u value 0x%04X", list[index].page, list[index].reg,
                          list[index].value);
            return std::string(item);
        };
        std::snprintf(text, sizeof text, "phy: write %zu is %s, expected %s", i + 1, describe(got, i).c_str(),
                      describe(expected, i).c_str());
        r.fail(text);
        return;
    }
}

}  // namespace

// ============================================================================
// Main
// ============================================================================
int main(int argc, char **argv)
{
    auto wall_start = std::chrono::steady_clock::now();
    std::unique_ptr<VerilatedContext> context(new VerilatedContext);
    context->commandArgs(argc, argv);
    context->fatalOnError(false);
#if VM_TRACE
    context->traceEverOn(true);
#endif

    const char *case_arg = context->commandArgsPlusMatch("case=");
    std::string case_path = case_arg && *case_arg ? std::string(case_arg).substr(6) : "";
    Runner r;
    runner = &r;
    r.verbose = context->commandArgsPlusMatch("verbose")[0] != '\0';
    std::string error;
    if (case_path.empty() || !tb::load_case(case_path, r.c, &error)) {
        std::printf("FAIL  top %s: %s\n", case_path.c_str(), case_path.empty() ? "no +case= given" : error.c_str());
        return 1;
    }

    tb::LinkSetup setup;
    setup.uhbr = r.c.uhbr;
    setup.tables = r.c.tables;
    setup.config = r.c.config;
    setup.schedule = r.c.schedule;
    setup.train = r.c.train;
    setup.rearm = r.c.rearm;
    setup.trained = r.c.sink || r.c.link_cmd_host || r.c.phases_measured;
    setup.positions = (r.c.uhbr ? 32 : 8) * (r.c.words + 65536);
    setup.resume = std::any_of(r.c.events.begin(), r.c.events.end(), [](const tb::CaseEvent &event) {
        return (event.action == tb::Action::ClockStop || event.action == tb::Action::SinkUnplug ||
                event.action == tb::Action::SinkIrq || event.action == tb::Action::Hold) &&
               event.after == tb::After::Resume;
    });
    r.card_hz = r.c.uhbr ? kCardUhbrHz : r.c.rbr ? kCardRbrHz : kCardHz;
    if (r.c.card_start_rate >= 0)
        r.card_hz = r.c.card_start_rate == 0 ? kCardRbrHz : kCardHz;
    r.rate_code = r.c.uhbr ? 2 : r.c.rbr ? 0 : 1;
    r.quarter_ps = 1e12 / r.card_hz / 4;
    try {
        if (r.c.uhbr)
            dpm::LinkUhbr probe(setup.tables, setup.config, &setup.schedule, setup.train);
        else
            dpm::Link8b10b probe(setup.tables, setup.config, &setup.schedule, setup.train);
    } catch (const std::exception &e) {
        std::printf("FAIL  top %s: model refuses the case: %s\n", r.c.name.c_str(), e.what());
        return 1;
    }
    // Fault-free codes at the slots that a case describes
    if (!r.c.requirements.empty()) {
        dpm::LinkConfig config = setup.config;
        dpm::Link8b10b clean(setup.tables, config, nullptr, {});
        uint64_t start = config.align_len + config.tps1_len + config.tps2_len;
        uint64_t last = 0;
        for (const tb::CodeRequirement &q : r.c.requirements)
            last = std::max(last, q.position);
        for (uint64_t cycle = 0; cycle <= start + last / 4; ++cycle) {
            clean.step();
            for (const tb::CodeRequirement &q : r.c.requirements) {
                if (cycle != start + q.position / 4)
                    continue;
                uint16_t code = clean.unskewed()[q.lane][q.position % 4];
                bool neutral = __builtin_popcount(code) == 5;
                if (neutral != q.neutral) {
                    char text[128];
                    std::snprintf(text, sizeof text, "case: lane %u position %llu holds code %03X, which is not %s",
                                  q.lane, static_cast<unsigned long long>(q.position), code,
                                  q.neutral ? "neutral" : "unbalanced");
                    std::printf("FAIL  top %s: %s\n", r.c.name.c_str(), text);
                    return 1;
                }
            }
        }
    }

    // Broken expectations that the review cases must catch
    std::string broken = context->commandArgsPlusMatch("break=");
    broken = broken.size() > 7 ? broken.substr(7) : "";
    if (broken == "expectation" && !setup.schedule.events.empty())
        setup.schedule.events.erase(setup.schedule.events.begin());
    if (broken == "rearm")
        setup.rearm = false;
    setup.drop_replay = broken == "replay";
    r.check.reset(new tb::LinkCheck(setup));
    r.schedule_words = dpm::schedule_words(r.c.schedule);
    if (!r.c.ethernet)
        r.sram_words = r.schedule_words;
    r.eth.reset(new tb::EthHost([](const std::string &text) { runner->fail(text); }));
    r.phy.reset(new tb::PhyModel(r.c.phy_address, r.c.phy_link, [](const std::string &text) { runner->fail(text); }));
    const char *breakage = context->commandArgsPlusMatch("break=");
    if (breakage && *breakage)
        r.eth->breakage = std::string(breakage).substr(7);
    if (r.c.log && r.c.uhbr) {
        std::printf("FAIL  top %s: the log is checked in 8b/10b mode only\n", r.c.name.c_str());
        return 1;
    }

    // Word counter over all segments
    tb::CardModel::Listener listener = r.check->listener();
    auto data = listener.data;
    listener.data = [data](const tb::PairWord &word) {
        if (runner->check->comparing())
            ++runner->total_words;
        if (runner->sink)
            runner->sink->lanes(word);
        data(word);

        // Time of the first stream word of every segment, for the RESUME record
        const dpm::LinkConfig &config = runner->c.config;
        if (runner->check->comparing() && runner->check->words() == config.tps1_len + config.tps2_len + 1) {
            runner->stream_start_us.resize(runner->check->segments(), -1);
            runner->stream_start_us.back() = now_us();
        }
    };
    auto locked = listener.locked;
    listener.locked = [locked](uint64_t sample) {
        runner->card_locked = true;
        runner->train_next_us = now_us() + kReportWords * 2e6 / runner->card_hz;
        locked(sample);
    };
    auto lost = listener.lost;
    listener.lost = [lost](const std::string &why) {
        Runner &run = *runner;
        run.eye_pending.clear();
        if (run.sink)
            run.sink->lanes_lost();
        if (run.unplug_us >= 0 && run.idle_us < 0 && now_us() > run.unplug_us && now_us() < run.replug_us)
            run.idle_us = now_us();
        lost(why);
    };
    if (r.c.sink) {
        r.sink.reset(new tb::AuxSink(r.c.sink_settings, [](const std::string &text) { runner->fail(text); }));
        r.sink->set_breakage(r.eth->breakage);
        if (r.eth->breakage == "trained_lengths")
            r.check->lengthen_trained_tps2();
    }
    r.card.reset(new tb::CardModel(listener));

    double timeout_us = r.c.timeout_us;
    if (timeout_us == 0) {
        const dpm::LinkConfig &config = r.c.config;
        double link_us = (config.align_len + config.tps1_len + config.tps2_len + r.c.words) * 2e6 / r.card_hz;
        timeout_us = 2000 + 2 * link_us;
        for (const tb::CaseEvent &event : r.c.events)
            timeout_us += event.action == tb::Action::ClockStop ? 2 * event.length + 600 : 200;
        if (r.c.ethernet)
            timeout_us += 1000 + 20 * r.schedule_words.size() / 2 / host::kMaxEvents;
        if (r.c.card_start_rate >= 0)
            timeout_us += r.c.card_start_us + 2 * kLockTimeoutUs;
    }

    std::unique_ptr<Vtb_top> top(new Vtb_top(context.get()));
    uint64_t limit = static_cast<uint64_t>(timeout_us * 1e9);
    bool timed_out = false;
    while (!context->gotFinish() && r.stage != Stage::Done) {
        top->eval();
        if (!top->eventsPending())
            break;
        uint64_t next = top->nextTimeSlot();
        if (next > limit) {
            timed_out = true;
            break;
        }
        context->time(next);
    }
    top->final();

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    if (r.dips_done != r.lock_dips)
        r.fail("lock dips: " + std::to_string(r.lock_dips) + " requested, " + std::to_string(r.dips_done) + " applied");
    if (timed_out)
        r.fail("time-out at " + std::to_string(timeout_us) + " us in " + stage_name(r.stage) + " after " +
               std::to_string(r.total_words) + " words");
    else if (r.stage != Stage::Done)
        r.fail("simulation ended before the case did");
    if (r.final_count && r.counters_read == r.final_count)
        check_counters(r.final_word, r.done_word);
    if (r.check->segments() == 0)
        r.fail("card never saw the end of an alignment pattern");
    if (r.total_words < r.stream_from + r.c.words)
        r.fail("only " + std::to_string(r.total_words - r.stream_from) + " of " + std::to_string(r.c.words) +
               " words compared");
    if (r.c.ethernet) {
        std::string waiting = r.eth->describe_outstanding();
        if (!waiting.empty())
            r.fail("host: no response at the end to " + waiting);
        if (!r.sram_expected.empty())
            r.fail("sram: " + std::to_string(r.sram_expected.size()) + " words of accepted schedule writes were never written");
        if (r.swaps_taken != r.swap_banks.size())
            r.fail("banks: " + std::to_string(r.swap_banks.size()) + " swaps accepted, " +
                   std::to_string(r.swaps_taken) + " taken by the core");
        if (r.c.log) {
            // A record lost at the log FIFO is reported by an OVERFLOW record
            // and in DROPPED, so the two counts must agree with the gap
            std::vector<std::string> missing = missing_records(r.final_word);
            if (missing.size() != r.lost) {
                auto span = missing_span(r.final_word);
                r.fail("log: " + std::to_string(missing.size()) + " confirmed events never logged, " +
                       std::to_string(r.lost) + " reported lost" + (missing.empty() ? "" : ", first " + missing.front()));
                if (!missing.empty())
                    r.notes.push_back("records missing from the log were carried by words " +
                                      std::to_string(span.first) + " to " + std::to_string(span.second));
            }
            if (r.dropped != r.lost)
                r.fail("log: DROPPED " + std::to_string(r.dropped) + " at the end, OVERFLOW records report " +
                       std::to_string(r.lost));
            if (!r.gap_seen)
                r.fail("log: no GAP record of the control reset");
            check_stop_logs();
            check_stop_counts();
            judge_lists(r.final_word, true);

            // Every training record of every run, once
            std::vector<dpm::EventRecord> training = r.stop_training;
            if (const std::vector<dpm::EventRecord> *records = r.check->records())
                for (const dpm::EventRecord &record : *records)
                    if (record.point == dpm::TRAINING)
                        training.push_back(record);
            std::vector<bool> used(r.training_logged.size(), false);
            for (const dpm::EventRecord &record : training) {
                host::Record built = expected_record(record, 0, 0);
                bool found = false;
                for (size_t i = 0; i < used.size() && !found; ++i)
                    if (!used[i] && same_event(built, r.training_logged[i]))
                        used[i] = found = true;
                if (!found)
                    r.fail("log: training record never logged for entry " + std::to_string(record.index) +
                           " status " + std::to_string(record.status));
            }
            if (r.gap_logs.size() > r.stop_logs.size())
                r.fail("log: " + std::to_string(r.gap_logs.size()) + " GAP records for " +
                       std::to_string(r.stop_logs.size()) + " clock stops");
            if (r.acks.size() != r.swap_banks.size())
                r.fail("log: " + std::to_string(r.acks.size()) + " swap acknowledgements for " +
                       std::to_string(r.swap_banks.size()) + " accepted swaps");
        }
    }

    if (r.c.phy_writes_listed)
        check_phy_writes();
    for (const tb::PhyWrite &item : r.c.phy_final) {
        uint16_t value = r.phy->peek(item.page, item.reg);
        if (value != item.value) {
            char text[128];
            std::snprintf(text, sizeof text, "phy: page %u register %u holds 0x%04X at the end, expected 0x%04X",
                          item.page, item.reg, value, item.value);
            r.fail(text);
        }
    }
    if (r.c.phy_cut >= 0 && r.phy->cut_frames() != static_cast<uint64_t>(r.c.phy_cut))
        r.fail("phy: " + std::to_string(r.phy->cut_frames()) + " frames cut by a ctrl reset, expected " +
               std::to_string(r.c.phy_cut));
    std::printf("phy: %llu frames, %llu cut by a ctrl reset, %llu reads of which %llu of the status register, "
                "%zu writes\n",
                static_cast<unsigned long long>(r.phy->frames()), static_cast<unsigned long long>(r.phy->cut_frames()),
                static_cast<unsigned long long>(r.phy->reads()),
                static_cast<unsigned long long>(r.phy->status_reads()), r.phy->writes().size());
    if (r.verbose)
        for (const tb::PhyWrite &write : r.phy->writes())
            std::printf("phy write: page %u register %u value 0x%04X at %.3f us\n", write.page, write.reg,
                        write.value, write.time_us);

    for (const tb::SinkExpectation &e : r.c.sink_counts) {
        if (!r.check->has_sink()) {
            r.fail("sink counts not available, the last segment has no sink view");
            break;
        }
        uint64_t got = 0;
        if (!r.check->sink_count(e.lane, e.kind, &got)) {
            r.fail("sink lane " + std::to_string(e.lane) + " has no count " + e.kind + " in this coding");
            continue;
        }
        if (got != e.count)
            r.fail("sink lane " + std::to_string(e.lane) + " " + e.kind + ": expected " + std::to_string(e.count) +
                   ", got " + std::to_string(got));
    }
    if (r.check->waiting())
        r.fail("the trained link never reached STREAM, so its segment was never compared");
    for (const std::string &text : r.check->notes())
        r.notes.push_back(text);
    if (r.sink) {
        for (const auto &expected : r.c.aux_counts) {
            uint64_t got = expected.first == "nack"     ? r.sink->replies(tb::AuxFault::Kind::Nack)
                         : expected.first == "defer"    ? r.sink->replies(tb::AuxFault::Kind::Defer)
                         : expected.first == "mute"     ? r.sink->replies(tb::AuxFault::Kind::Mute)
                         : expected.first == "requests" ? r.sink->requests()
                         : expected.first == "trained"  ? static_cast<uint64_t>(r.sink->trained())
                                                        : r.sink->trainings();
            if (got != expected.second)
                r.fail("sink: " + std::to_string(got) + " " + expected.first + ", expected " +
                       std::to_string(expected.second));
        }
        for (const auto &expected : r.c.dpcd_values)
            if (r.sink->dpcd(expected.first) != expected.second) {
                char text[96];
                std::snprintf(text, sizeof text, "sink: DPCD %05X is %02X at the end, expected %02X", expected.first,
                              r.sink->dpcd(expected.first), expected.second);
                r.fail(text);
            }
        for (const std::string &text : r.sink->writes())
            r.notes.push_back("DPCD write " + text);
    }
    uint64_t seen = r.check->sink_faults();
    uint64_t codes = r.check->sink_codes();
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();

    std::printf("case %s: %.1f us simulated, card locked at sample %llu, %llu alignment words, "
                "report margin %llu words, %llu SRAM reads, %llu ctrl cycles, data edges within %.0f ps\n",
                r.c.name.c_str(), now_us(), static_cast<unsigned long long>(r.check->lock_sample()),
                static_cast<unsigned long long>(r.check->align_words()),
                static_cast<unsigned long long>(r.check->report_margin()),
                static_cast<unsigned long long>(r.sram_reads), static_cast<unsigned long long>(r.ctrl_cycles),
                r.eye_worst);
    // The prefetch path is held in reset until SCHED_CTRL.RUN, which a case
    // without events never sets
    if (r.seek_cycles == 0 && r.seek_probe && !r.c.schedule.events.empty())
        r.fail("no prefetch seek was seen, so the restart key was not checked");
    if (r.marker_cycles == 0 && r.seek_probe)
        r.fail("no core cycle was seen, so the resume marker delay was not checked");
    if (r.seek_cycles)
        r.notes.push_back("restart key held over " + std::to_string(r.seek_cycles) + " clk_sram cycles of prefetch seeks");
    if (r.seek_probe && !r.c.schedule.events.empty() && (r.path_changes[0] == 0 || r.path_changes[1] == 0))
        r.fail("no change of the schedule path reset was seen on both sides, so its timing was not checked");
    if (r.seek_probe && !r.c.schedule.events.empty() && r.mark_answers[0] + r.mark_answers[1] == 0)
        r.fail("no mark load was answered, so the mark copies were not checked");
    if (r.mark_answers[0] + r.mark_answers[1])
        r.notes.push_back("mark loads answered " + std::to_string(r.mark_answers[1]) + " times live and " +
                          std::to_string(r.mark_answers[0]) + " times void, mark copies changed " +
                          std::to_string(r.mark_changes) + " times, each checked");
    if (r.path_changes[0] || r.path_changes[1])
        r.notes.push_back("schedule path reset changed " + std::to_string(r.path_changes[0]) + " times in clk_core and " +
                          std::to_string(r.path_changes[1]) + " times in clk_sram, each checked");
    if (r.stops && r.resume_points < r.stops)
        r.fail(std::to_string(r.stops) + " clock stops, " + std::to_string(r.resume_points) + " resume points");
    if (r.c.disparity_change && r.resume_points == 0)
        r.fail("expect disparity_change with no restart to judge");
    if (!r.deferred.empty())
        r.fail(std::to_string(r.deferred.size()) + " register accesses waited for a stopped link that never came");
    if (!r.align_waiting.empty())
        r.fail(std::to_string(r.align_waiting.size()) + " case events waited for an ALIGN that never came");
    if (r.checkpoints_compared)
        r.notes.push_back(std::to_string(r.checkpoints_compared) + " checkpoints compared with the model");
    if (r.check->left())
        r.notes.push_back(std::to_string(r.check->left_words()) + " words from word " +
                          std::to_string(r.check->left_from()) + " not compared, the case loaded a list "
                          "that the model does not play");
    for (const std::string &text : r.notes)
        std::printf("note: %s\n", text.c_str());
    if (r.c.ethernet)
        std::printf("host: %u responses, %u repeated, %llu frames received, %u cut by resets, %llu register accesses, "
                    "%llu SRAM words written, %zu log frames with %llu records, %zu events logged\n",
                    r.eth->responses, r.eth->repeats, static_cast<unsigned long long>(r.eth->received_frames),
                    r.eth->cut_frames, static_cast<unsigned long long>(r.host_accesses),
                    static_cast<unsigned long long>(r.sram_writes), r.eth->log_frames.size(),
                    static_cast<unsigned long long>(r.log_records), r.logged.size());
    if (r.c.log)
        std::printf("log: longest wait of a first record %.1f us\n", r.frame_wait_worst);
    if (r.counters_read >= 8)
        std::printf("counters: CONFIRM %u %u %u %u, APPLIED %u %u %u %u\n", r.counters[0], r.counters[1],
                    r.counters[2], r.counters[3], r.counters[4], r.counters[5], r.counters[6], r.counters[7]);
    std::printf("%s", r.check->sink_summary().c_str());
    if (r.sink)
        std::printf("%s", r.sink->summary().c_str());
    for (const std::string &text : r.messages)
        std::printf("  %s\n", text.c_str());
    for (const std::string &text : r.check->messages())
        std::printf("  %s\n", text.c_str());
    std::vector<std::string> sink_messages = r.check->sink_messages();
    for (const std::string &text : sink_messages)
        std::printf("  %s\n", text.c_str());

    // Counted after the last check, so a check made after the summary counts too
    uint64_t failures = r.failures + r.check->failures();
    std::string first = !r.messages.empty() ? r.messages.front()
                      : !r.check->messages().empty() ? r.check->messages().front()
                      : !sink_messages.empty() ? sink_messages.front()
                                               : "";
    if (failures)
        std::printf("FAIL  top %-24s %llu failures, %llu words, %.1f s: %s\n", r.c.name.c_str(),
                    static_cast<unsigned long long>(failures), static_cast<unsigned long long>(r.total_words),
                    seconds, first.c_str());
    else
        std::printf("PASS  top %-24s %llu words, %llu %s, %llu faults seen, %.1f s\n", r.c.name.c_str(),
                    static_cast<unsigned long long>(r.total_words), static_cast<unsigned long long>(codes),
                    r.c.uhbr ? "blocks" : "codes",
                    static_cast<unsigned long long>(seen), seconds);
    return failures ? 1 : 0;
}
