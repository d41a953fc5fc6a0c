// ============================================================================
// card_model.cpp  Front-end card receiver of the 20 bus pairs
// ============================================================================
#include "card_model.h"

namespace tb {

namespace {

constexpr uint8_t kAlignWord = 0x0F;
constexpr unsigned kIdleWords = 4;
constexpr uint64_t kMisalignSamples = 8 * 256;

bool all_equal(const PairWord &word, uint8_t value)
{
    for (uint8_t byte : word)
        if (byte != value)
            return false;
    return true;
}

}  // namespace

void CardModel::clock_stopped()
{
    if (state_ != State::Idle && listener_.lost)
        listener_.lost("card clock stopped");
    state_ = State::Idle;
}

void CardModel::enter_hunt()
{
    state_ = State::Hunt;
    history_.fill(0);
    run_.fill(0);
    last_match_.fill(0);
    hunt_start_ = samples_;
    misaligned_reported_ = false;
}

void CardModel::sample(uint32_t bits)
{
    ++samples_;
    if (state_ == State::Idle) {
        if (!bits)
            return;
        enter_hunt();
    }
    if (state_ == State::Hunt) {
        hunt(bits);
        return;
    }

    for (unsigned pair = 0; pair < 20; ++pair)
        assembling_[pair] = static_cast<uint8_t>(assembling_[pair] | ((bits >> pair) & 1) << bit_);
    if (++bit_ == 8) {
        PairWord complete = assembling_;
        assembling_.fill(0);
        bit_ = 0;
        word(complete);
    }
}

// ----------------------------------------------------------------------------
// Word boundary on the rising edge of 8'h0F, first bit is bit 0
// ----------------------------------------------------------------------------
void CardModel::hunt(uint32_t bits)
{
    bool all_locked = true;
    uint64_t common = 0;
    bool same_phase = true;
    for (unsigned pair = 0; pair < 20; ++pair) {
        history_[pair] = static_cast<uint8_t>(history_[pair] >> 1 | ((bits >> pair) & 1) << 7);
        if (history_[pair] == kAlignWord) {
            run_[pair] = samples_ - last_match_[pair] == 8 ? run_[pair] + 1 : 1;
            last_match_[pair] = samples_;
        } else if (samples_ - last_match_[pair] >= 8) {
            run_[pair] = 0;
        }
        if (run_[pair] < kLockWords)
            all_locked = false;
        if (pair == 0)
            common = last_match_[pair];
        else if (last_match_[pair] != common)
            same_phase = false;
    }

    if (all_locked && same_phase && last_match_[0] == samples_) {
        state_ = State::Align;
        ++alignments_;
        bit_ = 0;
        assembling_.fill(0);
        align_words_ = run_[0];
        words_after_lock_ = 0;
        zero_words_ = 0;
        if (listener_.locked)
            listener_.locked(samples_);
        return;
    }

    if (!same_phase && !misaligned_reported_ && samples_ - hunt_start_ > kMisalignSamples) {
        bool every_pair_runs = true;
        for (unsigned pair = 0; pair < 20; ++pair)
            every_pair_runs = every_pair_runs && run_[pair] >= kLockWords;
        if (every_pair_runs && listener_.error) {
            misaligned_reported_ = true;
            listener_.error("pairs show the alignment word at different bit phases");
        }
    }
}

// ----------------------------------------------------------------------------
// Locked words
// ----------------------------------------------------------------------------
void CardModel::word(const PairWord &word)
{
    if (all_equal(word, 0)) {
        if (++zero_words_ >= kIdleWords) {
            if (listener_.lost)
                listener_.lost("bus idle");
            state_ = State::Idle;
            return;
        }
    } else {
        zero_words_ = 0;
    }

    if (state_ == State::Align) {
        if (all_equal(word, kAlignWord)) {
            ++align_words_;
            ++words_after_lock_;
            return;
        }
        state_ = State::Data;
        if (listener_.align_end)
            listener_.align_end(align_words_, words_after_lock_);
    } else if (all_equal(word, kAlignWord)) {
        // Alignment pattern again: the source restarted its link
        if (listener_.lost)
            listener_.lost("alignment pattern during data");
        state_ = State::Align;
        ++alignments_;
        align_words_ = 1;
        words_after_lock_ = 0;
        return;
    }
    if (listener_.data)
        listener_.data(word);
}

}  // namespace tb
