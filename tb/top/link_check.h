// ============================================================================
// link_check.h  Card words against the model and the sink view
// ============================================================================
#pragma once

#include <array>
#include <deque>
#include <cstdint>
#include <memory>
#include <string>
#include <vector>

#include "card_model.h"
#include "dpmodel.h"
#include "sink_view.h"
#include "uhbr_sink.h"

namespace tb {

// What the link does after a case event: runs on without a loss, realigns
// and goes on (not modelled), restarts from its first ALIGN with the stream
// and the schedule from their beginnings and no training entry armed,
// resumes from a checkpoint as the resume model does, or starts afresh as
// for a first start with the registers written again
enum class After { Continue, Realign, Restart, Resume, Fresh };

struct LinkSetup {
    bool uhbr = false;        // 128b/132b at UHBR10, else 8b/10b
    dpm::Tables tables;
    dpm::LinkConfig config;
    dpm::Schedule schedule;
    std::vector<dpm::TrainEvent> train;
    uint64_t positions = 0;   // lane positions the faults are listed for
    bool resume = false;      // runs on the resume model, which can stop
    bool rearm = false;       // training entries armed again for every retraining
    bool drop_replay = false; // broken expectation: resumed sink views expect no fault
    bool trained = false;     // phase lengths come from the states the firmware commands
};

// Scheduled faults that the sink must see, from the list rules of the
// fault schedule (malformed and out-of-order events are never applied)
std::vector<SinkFault> placed_faults(const dpm::Schedule &schedule, uint64_t positions);

// Block index of 128b/132b stream block 0, from the step pattern. The lane
// bits count from the core reset release, and the link sequencer stays in
// IDLE for idle_cycles before ALIGN.
uint64_t uhbr_stream_block(const dpm::LinkConfig &config, uint64_t idle_cycles);

class LinkCheck {
public:
    explicit LinkCheck(const LinkSetup &setup);

    CardModel::Listener listener();

    // Link segments: a segment runs from an alignment to the next loss
    bool comparing() const { return comparing_; }
    uint64_t words() const { return words_; }
    uint64_t segments() const { return segments_; }
    uint64_t lock_sample() const { return lock_sample_; }
    uint64_t align_words() const { return align_words_; }
    uint64_t report_margin() const { return report_margin_; }

    // What the next link loss leads to
    void expect(After after) { after_ = after; }
    After expected() const { return after_; }

    // Core cycles in IDLE after the last core reset release, and every
    // later change of the link state with its core cycle
    void core_started(uint64_t idle_cycles);
    void state_change(uint64_t cycle, unsigned state);
    bool modelled() const { return modelled_; }

    // The case changed the schedule, so no word from this one on is compared
    void leave_model(uint64_t word)
    {
        if (!left_) {
            left_ = true;
            left_from_ = word;
            left_segment_ = segments_;
        }
    }
    bool left() const { return left_; }

    // After the leave the case set RUN again on a list that starts at
    // position 0, so the sink view goes on with the faults of both lists
    void follow_list(const dpm::Schedule &list, uint64_t applied_from);

    // The case cleared RUN, so the design's marks are not the model's
    void marks_unknown() { marks_unknown_ = true; }

    // RUN is clear before the next resumed segment ends its ALIGN, so that
    // segment plays none of the list, or RUN was set again
    void list_cleared(bool cleared) { list_cleared_ = cleared; }

    // Lane position that a lane of zero skew carries in a word of the segment
    uint64_t word_position(uint64_t word) const
    {
        uint64_t stream = 4ull * (lengths_.align_len + lengths_.tps1_len + lengths_.tps2_len);
        uint64_t symbol = 4 * (word + lengths_.align_len);
        return origin_ + (symbol > stream ? symbol - stream : 0);
    }
    uint64_t left_from() const { return left_from_; }
    uint64_t left_words() const { return left_words_; }

    // A trained segment whose model waits for the link to reach STREAM
    bool waiting() const { return waiting_; }

    // Broken copy: the trained TPS2 length taken one cycle too long
    void lengthen_trained_tps2() { lengthen_tps2_ = true; }
    const std::vector<std::string> &notes() const { return notes_; }
    const dpm::LinkConfig &lengths() const { return lengths_; }

    // Model records confirmed at the gearbox by bus word w of the segment
    std::array<uint64_t, 4> confirmed_by(uint64_t word, bool applied_only) const;

    // Model records of the segment in 8b/10b mode, or none
    const std::vector<dpm::EventRecord> *records() const
    {
        return resume_model_ ? &resume_model_->records() : model_ ? &model_->records() : nullptr;
    }

    // The link stopped with its stream at stop_position, and the design
    // chose R, the checkpoint and the marks, a mark being the fetch key of
    // the last event that a lane logged. The resume model is stopped at the same
    // place with the first confirmation depth that gives the same choice,
    // and the next segment resumes from it. False if no depth does.
    bool stop_at(uint64_t stop_position, uint64_t resume, bool from_event, uint64_t checkpoint,
                 const std::array<bool, 4> &mark_valid, const std::array<dpm::FetchKey, 4> &mark_key,
                 std::string *why);
    const dpm::ResumePoint &resume_point() const { return resume_point_; }
    bool resume_ready() const { return resume_ready_; }
    uint64_t origin() const { return origin_; }
    uint64_t resumes() const { return resumes_; }
    unsigned stop_depth() const { return stop_depth_; }

    // Bus word of the segment that carries a record, or none yet
    uint64_t record_word(const dpm::EventRecord &record) const;
    bool quiet_window(uint64_t word, uint64_t margin) const;

    uint64_t dropped_words() const { return dropped_; }

    // Codes and faults seen by every sink view so far
    uint64_t sink_codes() const;
    uint64_t sink_faults() const;
    uint64_t failures() const
    {
        return failures_ + sink_failures_ + (sink_ ? sink_->failures() : 0) +
               (uhbr_sink_ ? uhbr_sink_->failures() : 0);
    }
    const std::vector<std::string> &messages() const { return messages_; }
    void fail(const std::string &text);

    // Sink view of the last segment: a count by name, its summary and messages
    bool has_sink() const { return sink_ || uhbr_sink_; }
    bool sink_count(unsigned lane, const std::string &kind, uint64_t *value) const;
    std::string sink_summary() const;
    std::vector<std::string> sink_messages() const;

    // Training entry records of the model, [entry] = status or -1
    std::array<int, 4> training_status() const;

    // The core took a table swap with the first word of a frame. The model
    // and the sink view change tables at that frame, and later segments
    // start on them.
    void swap_taken(uint64_t frame, const dpm::Tables &tables);

private:
    void locked(uint64_t sample);
    void align_end(uint64_t align_words, uint64_t after_lock);
    void data(const PairWord &word);
    void compare(uint64_t w, const PairWord &word);
    void push_sink(uint64_t cycle, const std::array<std::array<uint16_t, 4>, 4> &codes);
    void compare_uhbr(uint64_t w, const PairWord &word);
    bool stop_uhbr_at(uint64_t stop_position, uint64_t resume, bool from_event, uint64_t checkpoint,
                      const std::array<bool, 4> &mark_valid, const std::array<dpm::FetchKey, 4> &mark_key,
                      std::string *why);
    const std::vector<dpm::EventRecord> &uhbr_records() const;
    const std::vector<uint64_t> &uhbr_record_words() const;
    void lost(const std::string &why);
    void retire_sink();
    void build_model(After after);
    void try_trained_model();

    void apply_swaps();

    struct Swap {
        uint64_t frame;
        dpm::Tables tables;
    };
    std::deque<Swap> swaps_;
    dpm::Tables tables_;
    dpm::Tables stream_tables_;                                    // set at the stream start
    std::vector<std::pair<uint64_t, dpm::Tables>> stream_swaps_;   // frame and set of each swap since
    bool stream_made_ = false;

    LinkSetup setup_;
    std::vector<SinkFault> placed_;
    std::unique_ptr<dpm::Link8b10b> model_;
    std::unique_ptr<dpm::Link8b10bResume> resume_model_;
    bool resume_ready_ = false;
    dpm::ResumePoint resume_point_;
    uint64_t origin_ = 0;
    uint64_t resumes_ = 0;
    unsigned stop_depth_ = 0;
    std::unique_ptr<SinkView> sink_;
    size_t sink_records_ = 0;     // resume model records passed to the sink view
    bool sink_resumed_ = false;   // the sink view starts at a checkpoint
    std::unique_ptr<dpm::LinkUhbr> uhbr_model_;
    std::unique_ptr<dpm::LinkUhbrResume> uhbr_resume_model_;
    dpm::UhbrResumePoint uhbr_resume_point_;
    std::unique_ptr<UhbrSink> uhbr_sink_;
    uint64_t uhbr_first_word_ = 0;
    uint64_t idle_cycles_ = 0;
    dpm::LinkConfig lengths_;
    struct StateChange {
        uint64_t cycle;
        unsigned state;
    };
    std::vector<StateChange> states_;
    bool waiting_ = false;
    bool lengthen_tps2_ = false;
    After pending_after_ = After::Fresh;
    size_t segment_state_ = 0;
    std::vector<std::string> notes_;
    bool comparing_ = false;
    bool modelled_ = false;
    bool left_ = false;
    bool following_ = false;
    bool marks_unknown_ = false;
    bool list_cleared_ = false;
    uint64_t left_from_ = 0;
    uint64_t left_segment_ = 0;
    uint64_t left_words_ = 0;
    After after_ = After::Fresh;
    uint64_t words_ = 0;
    std::deque<PairWord> held_;
    uint64_t dropped_ = 0;
    uint64_t segments_ = 0;
    uint64_t lock_sample_ = 0;
    uint64_t align_words_ = 0;
    uint64_t report_margin_ = 0;
    uint64_t failures_ = 0;
    uint64_t sink_failures_ = 0;
    uint64_t sink_codes_ = 0;
    uint64_t sink_faults_ = 0;
    uint64_t mismatches_ = 0;
    uint64_t segment_mismatches_ = 0;
    std::vector<std::string> messages_;
};

}  // namespace tb
