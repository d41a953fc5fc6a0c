// ============================================================================
// link_check.cpp  Card words against the model and the sink view
// ============================================================================
#include "link_check.h"

#include <tuple>

#include <cstdio>

namespace tb {

namespace {

constexpr size_t kMaxMessages = 40;
constexpr uint64_t kMaxMismatchReports = 16;

// Link states as the sequencer codes them
constexpr unsigned kStateIdle = 0;
constexpr unsigned kStateAlign = 1;
constexpr unsigned kStateTps1 = 2;
constexpr unsigned kStateTps2 = 3;
constexpr unsigned kStateStream = 6;

constexpr size_t kHeldWords = 8;

}  // namespace

std::vector<SinkFault> placed_faults(const dpm::Schedule &schedule, uint64_t positions)
{
    std::vector<SinkFault> faults;
    if (schedule.events.empty() || schedule.period == 0)
        return faults;
    std::array<bool, 4> has_last{};
    std::array<uint64_t, 4> last{};
    for (uint64_t base = 0; base < positions; base += schedule.period) {
        for (const dpm::Event &event : schedule.events) {
            uint64_t position = base + event.pos;
            if (position >= positions)
                continue;
            if (has_last[event.lane] && position <= last[event.lane])
                continue;
            has_last[event.lane] = true;
            last[event.lane] = position;
            if (event.reserved)
                continue;
            faults.push_back({event.lane, position, event.point, event.mask});
        }
    }
    return faults;
}

uint64_t uhbr_stream_block(const dpm::LinkConfig &config, uint64_t idle_cycles)
{
    uint64_t stream = idle_cycles + config.align_len + config.tps1_len + config.tps2_len;
    uint64_t blocks = 0;
    unsigned fill = 0;
    for (uint64_t cycle = 0;; ++cycle) {
        bool step = fill < 20;
        if (step && cycle >= stream)
            return blocks;
        if (step) {
            blocks += 2;
            fill += 33;
        }
        fill -= 20;
    }
}

LinkCheck::LinkCheck(const LinkSetup &setup)
    : setup_(setup), placed_(placed_faults(setup.schedule, setup.positions)), lengths_(setup.config)
{
    tables_ = setup.tables;
    stream_tables_ = setup.tables;
}

void LinkCheck::core_started(uint64_t idle_cycles)
{
    idle_cycles_ = idle_cycles;
    states_.clear();
}

void LinkCheck::state_change(uint64_t cycle, unsigned state)
{
    states_.push_back({cycle, state});
    if (waiting_)
        try_trained_model();
}

CardModel::Listener LinkCheck::listener()
{
    CardModel::Listener listener;
    listener.locked = [this](uint64_t sample) { locked(sample); };
    listener.align_end = [this](uint64_t words, uint64_t after) { align_end(words, after); };
    listener.data = [this](const PairWord &word) { data(word); };
    listener.lost = [this](const std::string &why) { lost(why); };
    listener.error = [this](const std::string &text) { fail("card: " + text); };
    return listener;
}

void LinkCheck::fail(const std::string &text)
{
    ++failures_;
    if (messages_.size() < kMaxMessages)
        messages_.push_back(text);
}

// ============================================================================
// Card events
// ============================================================================
void LinkCheck::locked(uint64_t sample)
{
    lock_sample_ = sample;
}

void LinkCheck::align_end(uint64_t align_words, uint64_t after_lock)
{
    const dpm::LinkConfig &config = setup_.config;
    align_words_ = align_words;
    report_margin_ = after_lock;
    ++segments_;
    words_ = 0;
    segment_mismatches_ = 0;
    if (left_)
        left_from_ = 0;

    if (after_lock < CardModel::kReportWords)
        fail("card locked " + std::to_string(after_lock) +
             " words before the alignment pattern ended, too late to report alignment");
    if (!setup_.trained && align_words + CardModel::kLockWords < config.align_len)
        fail("alignment pattern of " + std::to_string(align_words) + " words is shorter than ALIGN_LEN " +
             std::to_string(config.align_len));

    // A segment after a loss is modelled only when the case expects a fresh
    // start, a restart, or a resume that the model could follow
    After after = segments_ == 1 ? After::Fresh : after_;
    after_ = After::Continue;
    if (after == After::Continue) {
        fail("link realigned after " + std::to_string(words_) + " words of the previous segment");
        after = After::Realign;
    }
    bool resuming = after == After::Resume && resume_ready_;
    resume_ready_ = false;
    if (after == After::Resume && !resuming && setup_.uhbr)
        fail("128b/132b resume expected after the link loss, but the design gave no resume point that the "
             "model could follow, so the resumed stream is not compared");
    comparing_ = true;
    held_.clear();
    waiting_ = false;
    modelled_ = after == After::Fresh || after == After::Restart || resuming;
    if (!modelled_) {
        model_.reset();
        resume_model_.reset();
        uhbr_model_.reset();
        uhbr_resume_model_.reset();
        retire_sink();
        return;
    }

    // Under LINK_CMD the words are held until the link reaches STREAM, and
    // the model is then built with the phase lengths that the link took.
    // The 128b/132b resume model is kept, because its restart takes the
    // new lengths.
    if (setup_.trained) {
        model_.reset();
        resume_model_.reset();
        uhbr_model_.reset();
        if (!resuming)
            uhbr_resume_model_.reset();
        retire_sink();
        segment_state_ = states_.size();
        for (size_t i = states_.size(); i-- > 0;)
            if (states_[i].state == kStateAlign) {
                segment_state_ = i;
                break;
            }
        waiting_ = true;
        pending_after_ = after;
        try_trained_model();
        return;
    }
    build_model(after);
}

// The segment from its ALIGN must run TPS1, at most one TPS2 and then
// STREAM. Any other order, or a pattern the model does not make, leaves
// the segment unmodelled.
void LinkCheck::try_trained_model()
{
    if (segment_state_ >= states_.size()) {
        waiting_ = false;
        modelled_ = false;
        notes_.push_back("trained segment without an ALIGN state, not modelled");
        return;
    }
    size_t stream = 0;
    for (size_t i = segment_state_ + 1; i < states_.size() && !stream; ++i) {
        if (states_[i].state == kStateStream)
            stream = i;
        else if (states_[i].state == kStateIdle || states_[i].state == kStateAlign)
            break;
    }
    if (!stream) {
        bool ended = states_.size() > segment_state_ + 1 &&
                     (states_.back().state == kStateIdle || states_.back().state == kStateAlign);
        if (ended) {
            waiting_ = false;
            modelled_ = false;
            held_.clear();
            notes_.push_back("trained segment left before STREAM, not modelled");
        }
        return;
    }

    std::vector<StateChange> run(states_.begin() + static_cast<long>(segment_state_) + 1,
                                 states_.begin() + static_cast<long>(stream) + 1);
    uint64_t align_start = states_[segment_state_].cycle;
    uint64_t tps1 = 0, tps2 = 0;
    bool known = false;
    if (run.size() == 2 && run[0].state == kStateTps1) {
        tps1 = run[1].cycle - run[0].cycle;
        known = true;
    } else if (run.size() == 3 && run[0].state == kStateTps1 && run[1].state == kStateTps2) {
        tps1 = run[1].cycle - run[0].cycle;
        tps2 = run[2].cycle - run[1].cycle;
        known = true;
    }
    waiting_ = false;
    if (!known) {
        modelled_ = false;
        held_.clear();
        std::string order;
        for (const StateChange &change : run)
            order += " " + std::to_string(change.state);
        notes_.push_back("trained segment with link states" + order + " is not modelled");
        return;
    }

    lengths_ = setup_.config;
    lengths_.align_len = static_cast<unsigned>(run[0].cycle - (setup_.uhbr ? 0 : align_start));
    lengths_.tps1_len = static_cast<unsigned>(tps1);
    lengths_.tps2_len = static_cast<unsigned>(tps2) + (lengthen_tps2_ ? 1 : 0);
    notes_.push_back("trained segment: ALIGN " + std::to_string(run[0].cycle - align_start) + ", TPS1 " +
                     std::to_string(tps1) + ", TPS2 " + std::to_string(tps2) + " core cycles");

    std::deque<PairWord> words;
    words.swap(held_);
    build_model(pending_after_);
    uint64_t first = words_ - words.size();
    for (size_t i = 0; i < words.size(); ++i) {
        if (i + kHeldWords < words.size()) {
            if (setup_.uhbr)
                compare_uhbr(first + i, words[i]);
            else
                compare(first + i, words[i]);
        } else {
            held_.push_back(words[i]);
        }
    }
}

void LinkCheck::build_model(After after)
{
    const dpm::LinkConfig &config = lengths_;
    bool resuming = after == After::Resume;

    // The 128b/132b resume model counts its cycles from the core reset
    // release as below, so ALIGN takes the IDLE cycles of the new run. A
    // trained ALIGN is already counted from the release.
    if (resuming && setup_.uhbr) {
        dpm::LinkConfig timed = config;
        if (!setup_.trained)
            timed.align_len = config.align_len + static_cast<unsigned>(idle_cycles_);
        uhbr_resume_model_->restart(uhbr_resume_point_, timed);
        origin_ = uhbr_resume_point_.checkpoint.position;
        ++resumes_;
        for (unsigned i = 0; i < timed.align_len; ++i)
            uhbr_resume_model_->step();
        uhbr_first_word_ = timed.align_len;
        retire_sink();
        return;
    }

    // A resumed segment starts its sink view at the checkpoint. Its faults
    // are the events that the resume model applies, because the events
    // confirmed before the stop are not applied again. A trained run takes
    // its own phase lengths, so it gets a resume model of its own.
    if (resuming) {
        std::vector<dpm::TrainEvent> train = setup_.rearm ? setup_.train : std::vector<dpm::TrainEvent>{};
        if (list_cleared_) {
            // Same checkpoint without the list, its key or the marks
            dpm::ResumePoint bare = resume_point_;
            bare.checkpoint.has_key = false;
            bare.has_mark = {};
            resume_model_.reset(new dpm::Link8b10bResume(tables_, config));
            resume_model_->restart(bare, train);
            notes_.push_back("resumed segment " + std::to_string(segments_) + " modelled without the list, "
                             "RUN was cleared before its stream");
        } else {
            if (setup_.trained)
                resume_model_.reset(new dpm::Link8b10bResume(tables_, config, &setup_.schedule));
            resume_model_->restart(resume_point_, train);
        }
        origin_ = resume_point_.checkpoint.position;
        ++resumes_;
        for (unsigned i = 0; i < config.align_len; ++i)
            resume_model_->step();
        SinkSetup sink;
        sink.fec = config.fec;
        sink.resumed = true;
        sink.origin = origin_;
        sink.phases = {{dpm::Phase::ALIGN, config.align_len},
                       {dpm::Phase::TPS1, config.tps1_len},
                       {dpm::Phase::TPS2, config.tps2_len},
                       {dpm::Phase::STREAM, 0}};
        sink.train = train;
        // The sink places the checkpoint by the frames of every set since
        // the stream start
        retire_sink();
        sink_.reset(new SinkView(stream_tables_, sink));
        for (const auto &swap : stream_swaps_)
            sink_->swap_tables(swap.first, swap.second);
        sink_records_ = 0;
        sink_resumed_ = true;
        stream_made_ = false;
        return;
    }
    origin_ = 0;
    resume_model_.reset();
    stream_tables_ = tables_;
    stream_swaps_.clear();
    std::vector<dpm::TrainEvent> train = after == After::Restart ? std::vector<dpm::TrainEvent>{} : setup_.train;

    // The 128b/132b model counts its cycles from the core reset release and
    // takes the IDLE cycles before ALIGN as part of ALIGN. The lane bits of
    // those cycles are behind the alignment word on the bus.
    if (setup_.uhbr) {
        dpm::LinkConfig timed = config;
        if (!setup_.trained)
            timed.align_len = config.align_len + static_cast<unsigned>(idle_cycles_);
        uhbr_model_.reset();
        uhbr_resume_model_.reset();
        if (setup_.resume) {
            uhbr_resume_model_.reset(new dpm::LinkUhbrResume(tables_, timed, &setup_.schedule, train));
            for (unsigned i = 0; i < timed.align_len; ++i)
                uhbr_resume_model_->step();
        } else {
            uhbr_model_.reset(new dpm::LinkUhbr(tables_, timed, &setup_.schedule, train));
            for (unsigned i = 0; i < timed.align_len; ++i)
                uhbr_model_->step();
        }
        uhbr_first_word_ = timed.align_len;

        UhbrSinkSetup sink;
        sink.first_word = timed.align_len;
        sink.tps1_cycle = timed.align_len;
        sink.tps2_cycle = sink.tps1_cycle + config.tps1_len;
        sink.stream_cycle = sink.tps2_cycle + config.tps2_len;
        sink.faults = placed_;
        sink.train = train;
        retire_sink();
        uhbr_sink_.reset(new UhbrSink(tables_, sink));
        stream_made_ = false;
        apply_swaps();
        return;
    }

    model_.reset();
    if (setup_.resume) {
        resume_model_.reset(new dpm::Link8b10bResume(tables_, config, &setup_.schedule, train));
        for (unsigned i = 0; i < config.align_len; ++i)
            resume_model_->step();
    } else {
        model_.reset(new dpm::Link8b10b(tables_, config, &setup_.schedule, train));
        for (unsigned i = 0; i < config.align_len; ++i)
            model_->step();
    }

    SinkSetup sink;
    sink.fec = config.fec;
    sink.phases = {{dpm::Phase::ALIGN, config.align_len},
                   {dpm::Phase::TPS1, config.tps1_len},
                   {dpm::Phase::TPS2, config.tps2_len},
                   {dpm::Phase::STREAM, 0}};
    sink.faults = placed_;
    sink.train = train;
    retire_sink();
    sink_.reset(new SinkView(tables_, sink));
    sink_resumed_ = false;
    stream_made_ = false;
    apply_swaps();
}

// ============================================================================
// Table swaps
// ============================================================================
void LinkCheck::swap_taken(uint64_t frame, const dpm::Tables &tables)
{
    swaps_.push_back({frame, tables});
    apply_swaps();
}

namespace {

// A swap between equal sets leaves the stream as it was
bool same_tables(const dpm::Tables &a, const dpm::Tables &b)
{
    auto fields = [](const dpm::Tables &t) {
        return std::tie(t.h_active, t.v_active, t.v_total, t.line_syms, t.tu_size, t.tu_valid, t.tu_table, t.mvid,
                        t.maud, t.vbid_flags, t.msa, t.sdp_len, t.sdp, t.pat, t.xstep, t.ystep);
    };
    return fields(a) == fields(b);
}

}  // namespace

// A swap at frame 0 goes to a model that has made no stream word, and a
// later one to a model whose last word belongs to the frame before
void LinkCheck::apply_swaps()
{
    while (!swaps_.empty()) {
        const Swap &swap = swaps_.front();
        if ((resume_model_ || uhbr_resume_model_) && same_tables(swap.tables, tables_)) {
            swaps_.pop_front();
            continue;
        }
        if (uhbr_resume_model_) {
            fail("table swap at frame " + std::to_string(swap.frame) + " with the resume model, not modelled");
            swaps_.pop_front();
            continue;
        }
        if (!model_ && !uhbr_model_ && !resume_model_)
            return;

        // The resume model counts the frame of its next word, the others
        // that of the last word made
        uint64_t made = resume_model_ ? resume_model_->frame() : model_ ? model_->frame() : uhbr_model_->frame();
        bool due = swap.frame == 0 ? !stream_made_ : stream_made_ && made + 1 == swap.frame;
        bool late = swap.frame == 0 ? stream_made_ : stream_made_ && made + 1 > swap.frame;
        if (late) {
            fail("table swap at frame " + std::to_string(swap.frame) + " reached the testbench after the model "
                 "made frame " + std::to_string(made));
            swaps_.pop_front();
            continue;
        }
        if (!due)
            return;

        if (resume_model_)
            resume_model_->swap_tables(swap.tables);
        else if (model_)
            model_->swap_tables(swap.tables);
        else
            uhbr_model_->swap_tables(swap.tables);
        if (sink_)
            sink_->swap_tables(swap.frame, swap.tables);
        if (uhbr_sink_)
            uhbr_sink_->swap_tables(swap.frame, swap.tables);
        tables_ = swap.tables;
        stream_swaps_.push_back({swap.frame, swap.tables});
        swaps_.pop_front();
    }
}

void LinkCheck::lost(const std::string &why)
{
    dropped_ += held_.size();
    held_.clear();
    if (waiting_) {
        waiting_ = false;
        modelled_ = false;
        notes_.push_back("trained segment lost before STREAM, not modelled");
    }
    if (comparing_ && after_ == After::Continue)
        fail("link lost after " + std::to_string(words_) + " words: " + why);
    comparing_ = false;
}

void LinkCheck::retire_sink()
{
    if (uhbr_sink_) {
        sink_failures_ += uhbr_sink_->failures();
        sink_codes_ += uhbr_sink_->counts().blocks;
        sink_faults_ += uhbr_sink_->counts().faults_seen;
        for (const std::string &text : uhbr_sink_->messages())
            if (messages_.size() < kMaxMessages)
                messages_.push_back(text);
        uhbr_sink_.reset();
    }
    if (!sink_)
        return;
    sink_failures_ += sink_->failures();
    for (unsigned lane = 0; lane < 4; ++lane) {
        sink_codes_ += sink_->counts(lane).symbols;
        sink_faults_ += sink_->counts(lane).faults_seen;
    }
    for (const std::string &text : sink_->messages())
        if (messages_.size() < kMaxMessages)
            messages_.push_back(text);
    sink_.reset();
}

uint64_t LinkCheck::sink_codes() const
{
    uint64_t total = sink_codes_ + (uhbr_sink_ ? uhbr_sink_->counts().blocks : 0);
    for (unsigned lane = 0; sink_ && lane < 4; ++lane)
        total += sink_->counts(lane).symbols;
    return total;
}

uint64_t LinkCheck::sink_faults() const
{
    uint64_t total = sink_faults_ + (uhbr_sink_ ? uhbr_sink_->counts().faults_seen : 0);
    for (unsigned lane = 0; sink_ && lane < 4; ++lane)
        total += sink_->counts(lane).faults_seen;
    return total;
}

bool LinkCheck::sink_count(unsigned lane, const std::string &kind, uint64_t *value) const
{
    if (uhbr_sink_) {
        const UhbrCounts &counts = uhbr_sink_->counts();
        if (lane != 0)
            return false;
        if (kind == "changed")
            *value = counts.changed;
        else if (kind == "syndromes")
            *value = counts.syndrome_blocks;
        else if (kind == "sync")
            *value = counts.sync_blocks;
        else if (kind == "seen")
            *value = counts.faults_seen;
        else if (kind == "quiet")
            *value = counts.faults_quiet;
        else
            return false;
        return true;
    }
    if (!sink_ || lane > 3)
        return false;
    const LaneCounts &counts = sink_->counts(lane);
    if (kind == "errors")
        *value = counts.errors;
    else if (kind == "code")
        *value = counts.code_errors;
    else if (kind == "corrected")
        *value = counts.corrected;
    else if (kind == "resets")
        *value = counts.scrambler_resets;
    else
        return false;
    return true;
}

std::string LinkCheck::sink_summary() const
{
    return uhbr_sink_ ? uhbr_sink_->summary() : sink_ ? sink_->summary() : "";
}

std::vector<std::string> LinkCheck::sink_messages() const
{
    return uhbr_sink_ ? uhbr_sink_->messages() : sink_ ? sink_->messages() : std::vector<std::string>{};
}

std::array<int, 4> LinkCheck::training_status() const
{
    std::array<int, 4> status{-1, -1, -1, -1};
    if (setup_.uhbr) {
        for (const dpm::EventRecord &record : uhbr_records())
            if (record.point == dpm::TRAINING && record.index < 4)
                status[record.index] = static_cast<int>(record.status);
        return status;
    }
    if (!records())
        return status;
    for (const dpm::EventRecord &record : *records())
        if (record.point == dpm::TRAINING && record.index < 4)
            status[record.index] = static_cast<int>(record.status);
    return status;
}

// ============================================================================
// Data words
// ============================================================================
// Words are checked 8 words late. The output cells drop to idle at any
// phase when the link stops, so the words just ahead of a loss are cut and
// are dropped unchecked.

namespace {

std::array<std::array<uint16_t, 4>, 4> lane_codes(const PairWord &word)
{
    std::array<std::array<uint16_t, 4>, 4> codes{};
    for (unsigned lane = 0; lane < 4; ++lane) {
        uint64_t bits = 0;
        for (unsigned q = 0; q < 5; ++q)
            bits |= uint64_t(word[5 * lane + q]) << (8 * q);
        for (unsigned slot = 0; slot < 4; ++slot)
            codes[lane][slot] = static_cast<uint16_t>(bits >> (10 * slot) & 0x3FF);
    }
    return codes;
}

}  // namespace

void LinkCheck::data(const PairWord &word)
{
    if (!comparing_)
        return;
    ++words_;
    if (!modelled_)
        return;
    held_.push_back(word);
    if (waiting_)
        return;
    if (held_.size() > kHeldWords) {
        if (left_ && words_ - 1 - kHeldWords >= left_from_) {
            ++left_words_;
            if (following_)
                push_sink(lengths_.align_len + words_ - 1 - kHeldWords, lane_codes(held_.front()));
        } else if (setup_.uhbr)
            compare_uhbr(words_ - 1 - kHeldWords, held_.front());
        else
            compare(words_ - 1 - kHeldWords, held_.front());
        held_.pop_front();
    }
}

// Every bit of the bus word against the model, then the lane bits to the sink
void LinkCheck::compare_uhbr(uint64_t w, const PairWord &word)
{
    dpm::Bits160 got{};
    for (unsigned pair = 0; pair < 20; ++pair)
        for (unsigned b = 0; b < 8; ++b)
            got[(8 * pair + b) / 64] |= uint64_t(word[pair] >> b & 1) << ((8 * pair + b) % 64);

    apply_swaps();
    dpm::UhbrWord expect = uhbr_resume_model_ ? uhbr_resume_model_->step() : uhbr_model_->step();
    stream_made_ = stream_made_ || expect.phase == dpm::Phase::STREAM;
    if (got != expect.bus || expect.align) {
        if (++mismatches_ <= kMaxMismatchReports) {
            fail("model mismatch: bus word " + std::to_string(uhbr_first_word_ + w) + " (word " +
                 std::to_string(w) + " after ALIGN)" + (expect.align ? ", model still in ALIGN" : ""));
            fail("  got   " + dpm::hex_of(got));
            fail("  model " + dpm::hex_of(expect.bus));
        } else {
            ++failures_;
        }
    }
    if (uhbr_sink_)
        uhbr_sink_->push(got);
}

void LinkCheck::compare(uint64_t w, const PairWord &word)
{
    std::array<std::array<uint16_t, 4>, 4> got = lane_codes(word);
    apply_swaps();
    dpm::BusWord expect = resume_model_ ? resume_model_->step() : model_->step();
    stream_made_ = stream_made_ || expect.phase == dpm::Phase::STREAM;
    uint64_t cycle = lengths_.align_len + w;
    for (unsigned lane = 0; lane < 4; ++lane)
        for (unsigned slot = 0; slot < 4; ++slot) {
            if (got[lane][slot] == expect.code[lane][slot])
                continue;
            // The first mismatch of every segment is reported, so a later
            // segment is not hidden behind an earlier one
            bool first = segment_mismatches_++ == 0;
            if (++mismatches_ <= kMaxMismatchReports || first) {
                char text[180];
                std::snprintf(text, sizeof text,
                              "model mismatch: segment %llu, bus cycle %llu (word %llu after ALIGN), lane %u, "
                              "slot %u: expected %03X, got %03X",
                              static_cast<unsigned long long>(segments_), static_cast<unsigned long long>(cycle),
                              static_cast<unsigned long long>(w), lane, slot,
                              expect.code[lane][slot], got[lane][slot]);
                fail(text);
            } else {
                ++failures_;
            }
        }

    if (sink_ && sink_resumed_) {
        const std::vector<dpm::EventRecord> &records = resume_model_->records();
        for (; sink_records_ < records.size(); ++sink_records_) {
            const dpm::EventRecord &record = records[sink_records_];
            if (record.point != dpm::TRAINING && (record.status == dpm::APPLIED || record.status == dpm::NO_SYMBOL) &&
                !setup_.drop_replay)
                sink_->add_fault({record.lane, record.abs_pos, record.point, record.mask});
        }
    }
    push_sink(cycle, got);
}

void LinkCheck::push_sink(uint64_t cycle, const std::array<std::array<uint16_t, 4>, 4> &codes)
{
    for (unsigned lane = 0; sink_ && lane < 4; ++lane) {
        uint64_t skew = setup_.config.skew[lane];
        for (unsigned slot = 0; slot < 4; ++slot) {
            uint64_t index = 4 * cycle + slot;
            if (index >= skew)
                sink_->push(lane, index - skew, codes[lane][slot]);
        }
    }
}

// Faults from the leave on: the model's list up to applied_from may still
// show, because RUN was cleared somewhere in it, and the new list's plays
// show from applied_from on. Its earlier plays may be LATE.
void LinkCheck::follow_list(const dpm::Schedule &list, uint64_t applied_from)
{
    if (!left_ || following_)
        return;
    if (setup_.uhbr || !sink_) {
        fail("sink view: the list set running again cannot be followed without an 8b/10b sink view");
        return;
    }
    uint64_t from = word_position(left_from_);
    if (applied_from <= from) {
        fail("sink view: list applied " + std::to_string(applied_from) + " lies before the leave at position " +
             std::to_string(from));
        return;
    }
    following_ = true;
    std::vector<SinkFault> faults;
    for (SinkFault fault : placed_)
        if (fault.position < applied_from) {
            fault.optional = fault.position >= from;
            faults.push_back(fault);
        }
    for (SinkFault fault : placed_faults(list, setup_.positions))
        if (fault.position >= from) {
            fault.optional = fault.position < applied_from;
            faults.push_back(fault);
        }
    placed_ = faults;
    sink_->replace_faults(from, faults);
    notes_.push_back("sink view follows the new list from position " + std::to_string(from) +
                     ", every play applied from " + std::to_string(applied_from));
}

// ============================================================================
// Confirmations
// ============================================================================
uint64_t LinkCheck::record_word(const dpm::EventRecord &record) const
{
    const dpm::LinkConfig &config = lengths_;
    uint64_t stream = 4ull * (config.align_len + config.tps1_len + config.tps2_len);
    uint64_t symbol = stream + record.abs_pos - origin_ + config.skew[record.lane];
    return symbol / 4 - config.align_len;
}

namespace {

std::string mark_text(const std::array<bool, 4> &valid, const std::array<dpm::FetchKey, 4> &key)
{
    std::string text;
    for (unsigned lane = 0; lane < 4; ++lane)
        text += valid[lane] ? " " + std::to_string(key[lane].iteration) + "/" + std::to_string(key[lane].index)
                            : std::string(" none");
    return text;
}

}  // namespace

bool LinkCheck::stop_at(uint64_t stop_position, uint64_t resume, bool from_event, uint64_t checkpoint,
                        const std::array<bool, 4> &mark_valid, const std::array<dpm::FetchKey, 4> &mark_key,
                        std::string *why)
{
    resume_ready_ = false;
    if (setup_.uhbr)
        return stop_uhbr_at(stop_position, resume, from_event, checkpoint, mark_valid, mark_key, why);
    if (!resume_model_) {
        *why = "the segment had no resume model";
        return false;
    }
    const dpm::LinkConfig &config = lengths_;
    uint64_t stream = config.align_len + config.tps1_len + config.tps2_len;
    if (stop_position > origin_ || resume_model_->cycle() > stream) {
        uint64_t target = stream + (stop_position - origin_) / 4 + 1;
        if (resume_model_->cycle() > target) {
            *why = "the model ran past the stop at cycle " + std::to_string(target);
            return false;
        }
        while (resume_model_->cycle() < target)
            resume_model_->step();
    }

    // The confirmation depth is not known to the testbench, so every depth
    // is tried and the first that gives the design's R and checkpoint is
    // taken
    constexpr unsigned kMaxDepth = 256;
    std::string tried;
    for (unsigned depth = 0; depth < kMaxDepth; ++depth) {
        dpm::ResumePoint point;
        try {
            point = resume_model_->stop(depth);
        } catch (const std::exception &error) {
            tried = error.what();
            continue;
        }
        if (point.stop_position != stop_position && point.stream_seen) {
            *why = "model stop position " + std::to_string(point.stop_position) + ", design " +
                   std::to_string(stop_position);
            return false;
        }
        bool marks_agree = true;
        for (unsigned lane = 0; lane < 4 && !marks_unknown_; ++lane) {
            bool valid = point.has_mark[lane];
            marks_agree = marks_agree && valid == mark_valid[lane] && (!valid || point.mark[lane] == mark_key[lane]);
        }
        if (point.position == resume && point.from_event == from_event && point.checkpoint.position == checkpoint &&
            marks_agree) {
            resume_point_ = point;
            resume_ready_ = true;
            stop_depth_ = depth;
            return true;
        }
        if (tried.empty())
            tried = "R " + std::to_string(point.position) + ", checkpoint " +
                    std::to_string(point.checkpoint.position) + " and the marks" +
                    mark_text(point.has_mark, point.mark) + " at depth " + std::to_string(depth);
    }
    *why = "no confirmation depth gives R " + std::to_string(resume) + ", checkpoint " +
           std::to_string(checkpoint) + " and the marks" + mark_text(mark_valid, mark_key) +
           " (first tried: " + tried + ")";
    return false;
}

std::array<uint64_t, 4> LinkCheck::confirmed_by(uint64_t word, bool applied_only) const
{
    std::array<uint64_t, 4> counts{};
    if (setup_.uhbr) {
        const std::vector<dpm::EventRecord> &records = uhbr_records();
        const std::vector<uint64_t> &words = uhbr_record_words();
        for (size_t i = 0; i < records.size(); ++i) {
            const dpm::EventRecord &record = records[i];
            if (record.point == dpm::TRAINING)
                continue;
            if (record.status != dpm::APPLIED && (applied_only || record.status != dpm::NO_SYMBOL))
                continue;
            if (words[i] < uhbr_first_word_ + word)
                ++counts[record.lane];
        }
        return counts;
    }
    if (!records())
        return counts;
    for (const dpm::EventRecord &record : *records()) {
        if (record.point == dpm::TRAINING)
            continue;
        if (record.status != dpm::APPLIED && (applied_only || record.status != dpm::NO_SYMBOL))
            continue;
        if (record_word(record) < word)
            ++counts[record.lane];
    }
    return counts;
}

bool LinkCheck::quiet_window(uint64_t word, uint64_t margin) const
{
    // A segment after the one in which the case left the model plays
    // none of the model's faults
    if (left_ && !following_ && segments_ > left_segment_)
        return true;

    const dpm::LinkConfig &config = lengths_;
    uint64_t stream = 4ull * (config.align_len + config.tps1_len + config.tps2_len);
    uint64_t block0 = setup_.uhbr ? uhbr_stream_block(config, idle_cycles_) : 0;
    uint64_t first_block = origin_ / dpm::UHBR_SLOTS;
    for (const SinkFault &fault : placed_) {
        if (fault.position < origin_)
            continue;
        uint64_t at = (stream + fault.position - origin_ + config.skew[fault.lane]) / 4 - config.align_len;
        if (setup_.uhbr) {
            unsigned slot = fault.position % 17;
            uint64_t bit = 132 * (block0 + fault.position / 17 - first_block) + (slot ? 4 + 8 * (slot - 1) : 0);
            at = bit / 160 - uhbr_first_word_;
        }
        if (at + margin >= word && at <= word + margin)
            return false;
    }
    return true;
}

// ============================================================================
// 128b/132b stop and resume
// ============================================================================
const std::vector<dpm::EventRecord> &LinkCheck::uhbr_records() const
{
    static const std::vector<dpm::EventRecord> none;
    return uhbr_resume_model_ ? uhbr_resume_model_->records() : uhbr_model_ ? uhbr_model_->records() : none;
}

const std::vector<uint64_t> &LinkCheck::uhbr_record_words() const
{
    static const std::vector<uint64_t> none;
    return uhbr_resume_model_ ? uhbr_resume_model_->record_words() : uhbr_model_ ? uhbr_model_->record_words() : none;
}

// The model is taken to the step that gives the design's STOP_POS, and the
// first confirmation depth that gives the design's R, checkpoint and marks
// is taken, as in 8b/10b mode.
bool LinkCheck::stop_uhbr_at(uint64_t stop_position, uint64_t resume, bool from_event, uint64_t checkpoint,
                             const std::array<bool, 4> &mark_valid, const std::array<dpm::FetchKey, 4> &mark_key,
                             std::string *why)
{
    if (!uhbr_resume_model_) {
        *why = "the segment had no 128b/132b resume model";
        return false;
    }
    dpm::LinkUhbrResume &model = *uhbr_resume_model_;
    const dpm::LinkConfig &config = lengths_;
    uint64_t limit = model.cycle() + config.align_len + config.tps1_len + config.tps2_len + idle_cycles_ +
                     (stop_position > model.stop_position() ? stop_position - model.stop_position() : 0) / 17 + 64;
    while (model.stop_position() < stop_position && model.cycle() < limit)
        model.step();
    if (model.stop_position() != stop_position) {
        *why = "model STOP_POS " + std::to_string(model.stop_position()) + ", design " + std::to_string(stop_position);
        return false;
    }

    constexpr unsigned kMaxDepth = 256;
    std::string tried;
    for (unsigned depth = 0; depth < kMaxDepth; ++depth) {
        dpm::UhbrResumePoint point;
        try {
            point = model.stop(depth);
        } catch (const std::exception &error) {
            tried = error.what();
            continue;
        }
        bool marks_agree = true;
        for (unsigned lane = 0; lane < 4 && !marks_unknown_; ++lane) {
            const dpm::FetchKey &key = point.mark[lane];
            bool valid = point.has_mark[lane];
            marks_agree = marks_agree && valid == mark_valid[lane] &&
                          (!valid || (key.iteration == mark_key[lane].iteration && key.index == mark_key[lane].index));
        }
        if (point.position == resume && point.from_event == from_event && point.checkpoint.position == checkpoint &&
            marks_agree) {
            uhbr_resume_point_ = point;
            resume_ready_ = true;
            stop_depth_ = depth;
            return true;
        }
        if (tried.empty())
            tried = "R " + std::to_string(point.position) + " and checkpoint " +
                    std::to_string(point.checkpoint.position) + " at depth " + std::to_string(depth);
    }
    *why = "no confirmation depth gives R " + std::to_string(resume) + ", checkpoint " +
           std::to_string(checkpoint) + " and the marks (first tried: " + tried + ")";
    return false;
}

}  // namespace tb
