// ============================================================================
// card_model.h  Front-end card receiver of the 20 bus pairs
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <string>

namespace tb {

using PairWord = std::array<uint8_t, 20>;

class CardModel {
public:
    enum class State { Idle, Hunt, Align, Data };

    // Words needed to lock, and the time the card takes to report
    // alignment over SPI after it locks (assumed card figure)
    static constexpr unsigned kLockWords = 16;
    static constexpr unsigned kReportWords = 64;

    // Words still inside the card when its clock stops, which never reach
    // the sink (assumed card figure)
    static constexpr unsigned kHeldWords = 4;

    struct Listener {
        std::function<void(uint64_t sample)> locked;
        std::function<void(uint64_t align_words, uint64_t words_after_lock)> align_end;
        std::function<void(const PairWord &word)> data;
        std::function<void(const std::string &why)> lost;
        std::function<void(const std::string &text)> error;
    };

    explicit CardModel(const Listener &listener) : listener_(listener) {}

    // One sample of every pair, bit p is pair p
    void sample(uint32_t bits);

    // The card clock stopped, so the card drops its alignment
    void clock_stopped();

    State state() const { return state_; }
    uint64_t samples() const { return samples_; }

    // Alignments entered so far, and the words of the current one
    uint64_t alignments() const { return alignments_; }
    uint64_t align_words() const { return align_words_; }

private:
    void enter_hunt();
    void hunt(uint32_t bits);
    void word(const PairWord &word);

    Listener listener_;
    State state_ = State::Idle;
    uint64_t samples_ = 0;

    // Hunt per pair
    std::array<uint8_t, 20> history_{};
    std::array<uint64_t, 20> last_match_{};
    std::array<uint32_t, 20> run_{};
    uint64_t hunt_start_ = 0;
    bool misaligned_reported_ = false;

    // Word assembly
    unsigned bit_ = 0;
    PairWord assembling_{};
    uint64_t align_words_ = 0;
    uint64_t alignments_ = 0;
    uint64_t words_after_lock_ = 0;
    unsigned zero_words_ = 0;
};

}  // namespace tb
