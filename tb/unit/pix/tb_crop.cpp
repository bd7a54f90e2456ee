#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vpix_top.h"
#include "verilated.h"

namespace {

template <typename Wide>
uint64_t get_bits(const Wide& wide, int low, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = low + i;
    if ((wide[bit / 32] >> (bit % 32)) & 1U) value |= uint64_t{1} << i;
  }
  return value;
}

template <typename Wide>
void set_bits(Wide& wide, int low, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = low + i;
    uint32_t mask = 1U << (bit % 32);
    if ((value >> i) & 1U) wide[bit / 32] |= mask;
    else wide[bit / 32] &= ~mask;
  }
}

std::vector<uint64_t> read_hex(const std::string& path) {
  std::ifstream in(path);
  if (!in) {
    std::fprintf(stderr, "FAIL cannot open %s\n", path.c_str());
    std::exit(2);
  }
  std::vector<uint64_t> values;
  std::string line;
  while (std::getline(in, line))
    if (!line.empty()) values.push_back(std::stoull(line, nullptr, 16));
  return values;
}

constexpr int kCols = 1280;
constexpr int kStripes = 8;
constexpr int kPixel = 0, kLineStart = 1, kLineEnd = 2;
constexpr int kFrameEnd = 4;

struct Word {
  int kind;
  uint32_t data;
  int frame = -1;  // frame index of a line start, for wait_line
};

// The bench feeds the stripes as tb_pix does and writes every record entry
// that pix_top hands over to stream.txt. crop_cases.py checks the stream.
class Bench {
 public:
  Bench(const std::string& folder, uint32_t seed) : folder_(folder), rng_(seed) {
    top_ = std::make_unique<Vpix_top>();
    top_->clk = 0;
    top_->rst = 1;
    top_->eval();
    stream_.open(folder_ + "/stream.txt");
  }

  int run() {
    std::ifstream script(folder_ + "/script.txt");
    if (!script) return fail("no script.txt");
    if (!stream_) return fail("cannot write stream.txt");
    reset(10);
    tick();

    std::string line;
    while (std::getline(script, line) && failures_ == 0) {
      std::istringstream words(line);
      std::string op;
      words >> op;
      if (op.empty()) continue;
      if (op == "write") {
        std::string address, data;
        int error;
        words >> address >> data >> error;
        reg_access(true, std::stoul(address, nullptr, 16), std::stoul(data, nullptr, 16), error, 0, 0);
      } else if (op == "read") {
        std::string address, value, mask;
        int error;
        words >> address >> value >> mask >> error;
        reg_access(false, std::stoul(address, nullptr, 16), 0, error, std::stoul(value, nullptr, 16),
                   std::stoul(mask, nullptr, 16));
      } else if (op == "tables") {
        int index;
        words >> index;
        load_tables(index);
      } else if (op == "frame") {
        int index;
        words >> index;
        queue_frame(index);
      } else if (op == "gap_prob") {
        int gap;
        words >> gap;
        for (int& stripe_gap : stripe_gap_) stripe_gap = gap;
      } else if (op == "gap_stripe") {
        int stripe;
        words >> stripe;
        words >> stripe_gap_[stripe];
      } else if (op == "link") {
        words >> link_limit_ >> link_gap_;
        link_mode_ = true;
        link_base_ = cycles_ + 200;
      } else if (op == "hold") {
        words >> hold_left_;
      } else if (op == "rec_gap") {
        words >> rec_gap_;
      } else if (op == "rec_block") {
        words >> rec_block_;
      } else if (op == "wait_feed") {
        if (!wait_for([&] { return jobs_.empty() && feeds_empty() && job_frame_ < 0; }, 4000000))
          return fail("timeout waiting for the frames to be sent");
      } else if (op == "reset") {
        int cycles;
        words >> cycles;
        stream_ << "reset\n";
        reset(cycles);
        ends_seen_++;
      } else if (op == "reset_busy") {
        // The stripes go on offering their words through the reset. The rest
        // of the frame is then dropped, so the next frame's line 0 is offered
        // in the first cycle after the reset.
        int cycles;
        words >> cycles;
        if (link_mode_) return fail("reset_busy needs the stripes off the link rate");
        stream_ << "reset\n";
        reset(cycles);
        ends_seen_++;
        for (Feed& feed : feeds_) feed = Feed{};
        if (job_frame_ >= 0) jobs_.pop_front();
        job_frame_ = -1;
        gap_left_ = 0;
      } else if (op == "idle") {
        int cycles;
        words >> cycles;
        for (int i = 0; i < cycles; i++) tick();
      } else if (op == "wait_line") {
        int frame, wanted;
        words >> frame >> wanted;
        if (!wait_for([&] { return sent_frame_ > frame || (sent_frame_ == frame && sent_line_ >= wanted); },
                      2000000))
          return fail("timeout waiting for frame " + std::to_string(frame) + " line " + std::to_string(wanted));
      } else if (op == "wait_ends") {
        int count;
        words >> count;
        if (!wait_for([&] { return record_ends_ >= count; }, 4000000))
          return fail("timeout waiting for " + std::to_string(count) + " frame ends in the record stream");
        for (int i = 0; i < 100; i++) tick();
      } else if (op == "drops") {
        reg_access(false, 0x14, 0, 0, 0, 0);
        stream_ << "drops " << rsp_data_ << "\n";
      } else if (op == "losses") {
        reg_access(false, 0x15, 0, 0, 0, 0);
        stream_ << "losses " << rsp_data_ << "\n";
      } else {
        return fail("unknown script op " + op);
      }
    }
    std::printf("%s: %d cycles, %d stripe stalls, %d record entries, %d frame ends, peak %d words on a stripe, "
                "%d failures\n",
                folder_.c_str(), cycles_, stalls_, records_, record_ends_, link_peak_, failures_);
    stream_ << (failures_ == 0 ? "done\n" : "failed\n");
    return failures_ == 0 ? 0 : 1;
  }

 private:
  // CLOCK
  void tick() {
    drive_inputs();
    top_->clk = 0;
    top_->eval();

    bool accepted[kStripes];
    for (int k = 0; k < kStripes; k++) {
      bool valid = (top_->stripe_valid >> k) & 1U;
      accepted[k] = valid && ((top_->stripe_ready >> k) & 1U);
      stalls_ += valid && !accepted[k];
      if (accepted[k] && top_->rst) fail("stripe " + std::to_string(k) + " took a word in reset");
    }
    bool token_taken = top_->tok_valid && top_->tok_ready;
    int token_kind = token_taken ? int(get_bits(top_->tok, 127, 2)) : -1;
    bool record_taken = top_->rec_valid && top_->rec_ready;
    if (record_taken) take_record();

    top_->clk = 1;
    top_->eval();
    cycles_++;

    for (int k = 0; k < kStripes; k++)
      if (accepted[k]) advance_stripe(k);
    if (token_kind == 2) ends_seen_++;
    if (top_->rsp_valid) {
      rsp_seen_ = true;
      rsp_error_ = top_->rsp & 1U;
      rsp_data_ = uint32_t(top_->rsp >> 1);
    }
  }

  void take_record() {
    int kind = int(get_bits(top_->rec_entry, 72, 3));
    char text[48];
    std::snprintf(text, sizeof text, "%d %02llx%016llx\n", kind, (unsigned long long)get_bits(top_->rec_entry, 64, 8),
                  (unsigned long long)get_bits(top_->rec_entry, 0, 64));
    stream_ << text;
    records_++;
    if (kind == kFrameEnd) record_ends_++;
  }

  void reset(int cycles) {
    top_->rst = 1;
    for (int i = 0; i < cycles; i++) tick();
    top_->rst = 0;
  }

  template <typename Done>
  bool wait_for(Done done, int limit) {
    for (int i = 0; i < limit; i++) {
      if (done()) return true;
      tick();
      if (failures_) return false;
    }
    return false;
  }

  // STRIPES
  struct Feed {
    std::deque<Word> words;
    bool holding = false;
    Word current{};
  };

  struct FrameJob {
    int index;
    int lines;
    uint32_t hdr0;
    std::vector<uint64_t> pixels;
    int bad_line = -1, bad_stripe = -1;
    int cut_line = -1, cut_word = 0;
    std::string cut_kind;
  };

  void queue_frame(int index) {
    FrameJob job;
    job.index = index;
    job.hdr0 = uint32_t(index) & 0xFFF;
    std::string base = folder_ + "/frame_" + std::to_string(index);
    std::ifstream info(base + ".txt");
    std::string key;
    while (info >> key) {
      if (key == "lines") info >> job.lines;
      else if (key == "hdr0") info >> job.hdr0;
      else if (key == "bad") info >> job.bad_line >> job.bad_stripe;
      else if (key == "cut") info >> job.cut_line >> job.cut_kind;
      else if (key == "cut_word") info >> job.cut_word;
    }
    job.pixels = read_hex(base + ".hex");
    jobs_.push_back(std::move(job));
  }

  uint32_t line_header(const FrameJob& job, int y) const {
    bool last = job.cut_line < 0 && y == job.lines - 1;
    return (uint32_t(last) << 23) | (uint32_t(y) << 12) | (job.hdr0 & 0xFFF);
  }

  void start_next_job() {
    FrameJob& job = jobs_.front();
    int sent_lines = job.cut_line >= 0 ? job.cut_line : job.lines;
    for (int k = 0; k < kStripes; k++) {
      for (int y = 0; y < sent_lines; y++) {
        feeds_[k].words.push_back({kLineStart, line_header(job, y), job.index});
        for (int m = 0; m < 160; m++)
          feeds_[k].words.push_back({kPixel, uint32_t(job.pixels[size_t(y) * kCols + 160 * k + m])});
        bool good = !(y == job.bad_line && k == job.bad_stripe);
        feeds_[k].words.push_back({kLineEnd, uint32_t(good)});
      }
    }
    job_frame_ = job.index;
    job_cut_kind_ = job.cut_kind;
    gap_left_ = 180;
  }

  bool feeds_empty() const {
    for (const Feed& feed : feeds_)
      if (feed.holding || !feed.words.empty()) return false;
    return true;
  }

  // LINK RATE
  // A line of 162 words every 172 cycles on every stripe at once, taken or
  // not, so the lanes are skewed only by their own start and stalls.
  static constexpr int kLinePeriod = 172;
  static constexpr int kLineWords = 162;

  void drive_link() {
    if (job_frame_ < 0 && !jobs_.empty() && cycles_ >= link_base_ && rx_reset_left_ == 0) {
      job_frame_ = jobs_.front().index;
      link_start_ = cycles_;
    }
    if (job_frame_ >= 0) {
      FrameJob& job = jobs_.front();
      int offset = cycles_ - link_start_;
      int y = offset / kLinePeriod, w = offset % kLinePeriod;
      bool cut = y == job.cut_line && w == job.cut_word;
      int lines = job.cut_line >= 0 ? job.cut_line + 1 : job.lines;
      if (cut) {
        rx_reset_left_ = 40;
        for (int k = 0; k < kStripes && w > 0; k++) {
          for (int m = w; m < kLineWords - 1; m++) feeds_[k].words.push_back({kPixel, 0});
          feeds_[k].words.push_back({kLineEnd, 0});
        }
      } else if (w < kLineWords) {
        for (int k = 0; k < kStripes; k++) {
          Word word{};
          if (w == 0) {
            word = {kLineStart, line_header(job, y), job.index};
          } else if (w <= 160) {
            word = {kPixel, uint32_t(job.pixels[size_t(y) * kCols + 160 * k + size_t(w - 1)])};
          } else {
            bool good = !(y == job.bad_line && k == job.bad_stripe);
            word = {kLineEnd, uint32_t(good)};
          }
          feeds_[k].words.push_back(word);
          int waiting = int(feeds_[k].words.size());
          if (waiting > link_peak_) link_peak_ = waiting;
          if (waiting > link_limit_)
            fail("stripe " + std::to_string(k) + " has " + std::to_string(waiting) + " words waiting");
        }
      }
      if (cut || (y == lines - 1 && w == kLinePeriod - 1)) {
        link_base_ = link_start_ + kLinePeriod * (y + 1) + link_gap_;
        jobs_.pop_front();
        job_frame_ = -1;
      }
    }

    // A hold keeps every stripe back while the link goes on, so the lanes
    // fall behind the receiver and take real words after a fault.
    top_->stripe_valid = 0;
    if (hold_left_ > 0) {
      hold_left_--;
      return;
    }
    for (int k = 0; k < kStripes; k++) {
      Feed& feed = feeds_[k];
      feed.holding = !feed.words.empty();
      if (feed.holding) {
        feed.current = feed.words.front();
        top_->stripe_valid |= 1U << k;
        set_bits(top_->stripe_word, 26 * k, 24, feed.current.data);
        set_bits(top_->stripe_word, 26 * k + 24, 2, uint64_t(feed.current.kind));
      }
    }
  }

  void drive_stripes() {
    if (link_mode_) {
      drive_link();
      return;
    }
    if (feeds_empty()) {
      if (job_frame_ >= 0) {
        if (job_cut_kind_ == "link") link_lost_left_ = 400;
        else if (job_cut_kind_ == "rxreset") rx_reset_left_ = 400;
        jobs_.pop_front();
        job_frame_ = -1;
      }
      if (!jobs_.empty() && link_lost_left_ == 0 && rx_reset_left_ == 0) {
        if (gap_left_ > 0) gap_left_--;
        else start_next_job();
      }
    }

    top_->stripe_valid = 0;
    for (int k = 0; k < kStripes; k++) {
      Feed& feed = feeds_[k];
      if (!feed.holding && !feed.words.empty() && int(rng_() % 1000) >= stripe_gap_[k]) {
        feed.current = feed.words.front();
        feed.words.pop_front();
        feed.holding = true;
      }
      if (feed.holding) {
        top_->stripe_valid |= 1U << k;
        set_bits(top_->stripe_word, 26 * k, 24, feed.current.data);
        set_bits(top_->stripe_word, 26 * k + 24, 2, uint64_t(feed.current.kind));
      }
    }
  }

  void advance_stripe(int k) {
    Feed& feed = feeds_[k];
    feed.holding = false;
    if (link_mode_) feed.words.pop_front();
    if (k == 0 && feed.current.kind == kLineStart) {
      sent_frame_ = feed.current.frame;
      sent_line_ = int((feed.current.data >> 12) & 0x7FF);
    }
  }

  // INPUTS
  void drive_inputs() {
    drive_stripes();

    if (link_lost_left_ > 0) link_lost_left_--;
    if (rx_reset_left_ > 0) rx_reset_left_--;
    top_->link_lost = link_lost_left_ > 0;
    top_->rx_in_reset = rx_reset_left_ > 0;

    top_->tok_ready = 1;
    top_->lists_done = uint16_t(ends_seen_);
    top_->hist_addr = 0;

    if (rec_block_ > 0) rec_block_--;
    top_->rec_ready = rec_block_ == 0 && int(rng_() % 1000) >= rec_gap_;

    top_->reg_valid = reg_pending_;
    reg_pending_ = false;
  }

  // REGISTER PORT
  void reg_access(bool write, uint32_t address, uint32_t data, int error, uint32_t value, uint32_t mask) {
    uint64_t request = (uint64_t(write) << 56) | (uint64_t((0x2U << 20) | address) << 32) | data;
    top_->reg_req = request;
    reg_pending_ = true;
    rsp_seen_ = false;
    if (!wait_for([&] { return rsp_seen_; }, 100)) {
      fail("no response to register access");
      return;
    }
    if (int(rsp_error_) != error)
      fail("register 0x" + std::to_string(address) + ": error flag " + std::to_string(rsp_error_));
    if (!write && ((rsp_data_ ^ value) & mask)) fail("register 0x" + std::to_string(address) + ": wrong value");
  }

  void load_tables(int index) {
    std::string suffix = "_" + std::to_string(index) + ".hex";
    std::vector<uint64_t> kernels = read_hex(folder_ + "/kernel" + suffix);
    std::vector<uint64_t> classes = read_hex(folder_ + "/class" + suffix);
    std::vector<uint64_t> thresholds = read_hex(folder_ + "/threshold" + suffix);
    std::vector<uint64_t> offsets = read_hex(folder_ + "/offset" + suffix);
    for (size_t i = 0; i < kernels.size(); i++) reg_access(true, 0x10000 + i, kernels[i], 0, 0, 0);
    for (size_t i = 0; i < classes.size(); i++)
      reg_access(true, 0x20000 + 128 * (i / 100) + i % 100, classes[i], 0, 0, 0);
    for (size_t i = 0; i < thresholds.size(); i++)
      reg_access(true, 0x30000 + 128 * (i / 100) + i % 100, thresholds[i], 0, 0, 0);
    for (size_t i = 0; i < offsets.size(); i++) reg_access(true, 0x40000 + i, offsets[i], 0, 0, 0);
  }

  int fail(const std::string& text) {
    std::printf("FAIL %s: %s (cycle %d)\n", folder_.c_str(), text.c_str(), cycles_);
    failures_++;
    return 1;
  }

  std::string folder_;
  std::mt19937 rng_;
  std::unique_ptr<Vpix_top> top_;
  std::ofstream stream_;
  int cycles_ = 0, stalls_ = 0, failures_ = 0;
  int records_ = 0, record_ends_ = 0;

  Feed feeds_[kStripes];
  std::deque<FrameJob> jobs_;
  int job_frame_ = -1;
  std::string job_cut_kind_;
  int gap_left_ = 0;
  int stripe_gap_[kStripes] = {};
  int sent_frame_ = -1, sent_line_ = -1;
  int link_lost_left_ = 0, rx_reset_left_ = 0;
  int ends_seen_ = 0;
  int rec_gap_ = 0, rec_block_ = 0;

  bool reg_pending_ = false;
  bool rsp_seen_ = false;
  uint32_t rsp_error_ = 0, rsp_data_ = 0;

  bool link_mode_ = false;
  int link_limit_ = 0, link_peak_ = 0, link_gap_ = 0;
  int link_base_ = 0, link_start_ = 0;
  int hold_left_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s CASE_FOLDER [SEED]\n", argv[0]);
    return 2;
  }
  uint32_t seed = argc > 2 ? uint32_t(std::strtoul(argv[2], nullptr, 0)) : 1;
  Bench bench(argv[1], seed);
  return bench.run();
}
