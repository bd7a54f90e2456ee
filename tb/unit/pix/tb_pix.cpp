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

// BIT FIELDS OF WIDE PORTS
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

int64_t sign_extend(uint64_t value, int bits) {
  uint64_t sign = uint64_t{1} << (bits - 1);
  return static_cast<int64_t>((value ^ sign) - sign);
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
constexpr int kAborted = 3;
constexpr int kNoEnd = 15;

struct Word {
  int kind;
  uint32_t data;
  int frame = -1;  // frame index of a line start, for wait_line
};

struct Token {
  int kind;
  int frame;
  int row;
  int status;
  std::string bits;
};

// start_status is the start token's flags (bit 0 tables open, bit 1 band),
// or -1 for no start token, start_row its row (b of a band), first_row the
// row of the first row token and end_row the end token's row (n of a band),
// -1 when it is not checked. A lossy frame may lose its start token, which
// takes its rows with it, or rows at the end, and it then ends ABORTED.
struct ExpectedFrame {
  int frame, start_status, start_row, status, rows_min, rows_max, first_row, end_row, lossy;
  std::vector<std::string> bits;
};

// A lossy result may also be an ABORTED frame's, without drift.
struct ExpectedResult {
  int frame, status, drift_x, drift_y, valid, check_hist, lossy;
  std::vector<int64_t> hist;
};

struct Site {
  int row, col;
  int64_t occ, x, y;
};

class Bench {
 public:
  Bench(const std::string& folder, uint32_t seed) : folder_(folder), rng_(seed) {
    trace_ = *Verilated::commandArgsPlusMatch("trace") != '\0';
    top_ = std::make_unique<Vpix_top>();
    top_->clk = 0;
    top_->rst = 1;
    top_->eval();
  }

  int run() {
    std::ifstream script(folder_ + "/script.txt");
    if (!script) return fail("no script.txt");
    load_expected_results();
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
        words >> gap_per_mille_;
        for (int& gap : stripe_gap_) gap = gap_per_mille_;
      } else if (op == "link") {
        words >> link_limit_ >> link_gap_;
        link_mode_ = true;
        link_base_ = cycles_ + 200;
      } else if (op == "gap_stripe") {
        int stripe;
        words >> stripe;
        words >> stripe_gap_[stripe];
      } else if (op == "lists_freeze") {
        words >> lists_frozen_;
      } else if (op == "tok_block") {
        int cycles;
        words >> cycles;
        tok_block_ = cycles;
      } else if (op == "plan_time") {
        words >> plan_time_;
      } else if (op == "sites_by_results") {
        sites_by_results_ = true;
      } else if (op == "reset") {
        int cycles;
        words >> cycles;
        reset(cycles);
        ends_seen_ = 0;
      } else if (op == "reset_busy") {
        // The stripes go on offering their words through the reset. The rest
        // of the frame is then dropped, so the next frame's line 0 is offered
        // in the first cycle after the reset.
        int cycles;
        words >> cycles;
        if (link_mode_) return fail("reset_busy needs the stripes off the link rate");
        reset(cycles);
        ends_seen_ = 0;
        for (Feed& feed : feeds_) feed = Feed{};
        if (job_frame_ >= 0) jobs_.pop_front();
        job_frame_ = -1;
        gap_left_ = 0;
      } else if (op == "wait_feed") {
        if (!wait_for([&] { return jobs_.empty() && feeds_empty() && job_frame_ < 0; }, 4000000))
          return fail("timeout waiting for the frames to be sent");
      } else if (op == "plan_reset") {
        words >> plan_reset_left_;
      } else if (op == "old_lists") {
        words >> old_lists_;
      } else if (op == "lists_force") {
        int value;
        words >> value;
        lists_done_ = uint16_t(value);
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
      } else if (op == "wait_results") {
        size_t count;
        words >> count;
        if (!wait_for([&] { return results_done_ >= count; }, 4000000))
          return fail("timeout waiting for " + std::to_string(count) + " frame results");
        for (int i = 0; i < 300; i++) tick();
      } else {
        return fail("unknown script op " + op);
      }
    }
    if (failures_ == 0) final_checks();
    if (link_mode_)
      std::printf("%s: at most %d words waiting on a stripe, limit %d\n", folder_.c_str(), link_peak_,
                  link_limit_);
    std::printf("%s: %d cycles, %d stripe stalls, %zu tokens, %zu sites checked, %zu results, %d failures\n",
                folder_.c_str(), cycles_, stalls_, tokens_.size(), sites_checked_, results_done_, failures_);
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
    Token token{};
    if (token_taken) token = decode_token();
    uint8_t hist_address = top_->hist_addr;

    top_->clk = 1;
    top_->eval();
    cycles_++;

    for (int k = 0; k < kStripes; k++)
      if (accepted[k]) advance_stripe(k);
    if (token_taken) take_token(token);
    observe_outputs(hist_address);
  }

  // The cycle after this is the first one out of reset.
  void reset(int cycles) {
    top_->rst = 1;
    for (int i = 0; i < cycles; i++) tick();
    top_->rst = 0;
    if (trace_) std::printf("reset %d: released\n", cycles_);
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

  void start_next_job() {
    FrameJob& job = jobs_.front();
    int sent_lines = job.cut_line >= 0 ? job.cut_line : job.lines;
    for (int k = 0; k < kStripes; k++) {
      for (int y = 0; y < sent_lines; y++) {
        bool last = job.cut_line < 0 && y == job.lines - 1;
        uint32_t header = (uint32_t(last) << 23) | (uint32_t(y) << 12) | (job.hdr0 & 0xFFF);
        feeds_[k].words.push_back({kLineStart, header, job.index});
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
  // Words arrive as on the sensor link at 600 Mb/s: a line of 162 words every
  // 172 cycles, with link_gap_ more cycles between frames (172 on the link),
  // whether or not the lane takes them. The words waiting on a stripe stand
  // for the receiver's buffers.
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
        // The receiver's pix guard finishes an open line with zeros and a bad end.
        rx_reset_left_ = 40;
        std::printf("%s: frame %d cut at cycle %d, %d results so far\n", folder_.c_str(), job.index, cycles_,
                    int(results_seen_));
        for (int k = 0; k < kStripes && w > 0; k++) {
          for (int m = w; m < kLineWords - 1; m++) feeds_[k].words.push_back({kPixel, 0});
          feeds_[k].words.push_back({kLineEnd, 0});
        }
      } else if (w < kLineWords) {
        for (int k = 0; k < kStripes; k++) {
          Word word{};
          if (w == 0) {
            bool last = job.cut_line < 0 && y == job.lines - 1;
            word = {kLineStart, (uint32_t(last) << 23) | (uint32_t(y) << 12) | (job.hdr0 & 0xFFF), job.index};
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
            fail("stripe " + std::to_string(k) + " has " + std::to_string(waiting) + " words waiting in frame " +
                 std::to_string(job.index) + " line " + std::to_string(y) + ", more than the receiver holds");
        }
      }
      if (cut || (y == lines - 1 && w == kLinePeriod - 1)) {
        link_base_ = link_start_ + kLinePeriod * (y + 1) + link_gap_;
        jobs_.pop_front();
        job_frame_ = -1;
      }
    }

    top_->stripe_valid = 0;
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
        // a cut by lost clock or rx reset leaves the frame without its last line
        if (job_cut_kind_ == "link" || job_cut_kind_ == "rxreset") {
          if (job_cut_kind_ == "link") link_lost_left_ = 400;
          else rx_reset_left_ = 400;
        }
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

    // A plan reset holds the crossing, which takes no token, and restarts
    // the planner's count, which the pix copy shows once the hold ends.
    if (plan_reset_left_ > 0) {
      plan_reset_left_--;
      ends_seen_ = 0;
    }
    top_->plan_reset = plan_reset_left_ > 0;
    top_->old_lists_due = old_lists_ != 0;

    if (tok_block_ > 0) tok_block_--;
    top_->tok_ready = tok_block_ == 0 && plan_reset_left_ == 0;

    if (!lists_frozen_ && plan_reset_left_ == 0) lists_done_ = ends_seen_;
    top_->lists_done = lists_done_;

    top_->hist_addr = hist_reading_ >= 0 ? uint8_t(hist_reading_) : 0;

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
    char text[160];
    std::snprintf(text, sizeof text, "%s 0x%05x data 0x%x", write ? "write" : "read", address, data);
    if (int(rsp_error_) != error)
      fail(std::string(text) + ": error flag " + std::to_string(rsp_error_) + ", expected " +
           std::to_string(error));
    if (!write && ((rsp_data_ ^ value) & mask)) {
      char got[80];
      std::snprintf(got, sizeof got, ": read 0x%x, expected 0x%x mask 0x%x", rsp_data_, value, mask);
      fail(std::string(text) + got);
    }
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

  // OUTPUTS
  Token decode_token() {
    Token token;
    token.kind = int(get_bits(top_->tok, 127, 2));
    token.frame = int(get_bits(top_->tok, 111, 16));
    token.row = int(get_bits(top_->tok, 104, 7));
    token.status = int(get_bits(top_->tok, 100, 4));
    char text[32];
    std::snprintf(text, sizeof text, "%09llx%016llx", (unsigned long long)get_bits(top_->tok, 64, 36),
                  (unsigned long long)get_bits(top_->tok, 0, 64));
    token.bits = text;
    return token;
  }

  void take_token(const Token& token) {
    if (trace_)
      std::printf("token %d: kind %d frame %d row %d status %d bits %s\n", cycles_, token.kind, token.frame,
                  token.row, token.status, token.bits.c_str());
    tokens_.push_back(token);
    if (token.kind == 0) {
      token_frame_ = token.frame;
      starts_seen_++;
    }
    if (token.kind == 2) {
      ends_seen_++;
      if (!sites_by_results_) check_site_count(starts_seen_ - 1, token.status);
      // the planner plans an OK list and takes no token meanwhile
      if (token.status == 0 && plan_time_ > 0) tok_block_ = plan_time_ + 1;
    }
  }

  void observe_outputs(uint8_t hist_address) {
    if (top_->rsp_valid) {
      rsp_seen_ = true;
      rsp_error_ = top_->rsp & 1U;
      rsp_data_ = uint32_t(top_->rsp >> 1);
    }

    if (top_->site_valid) {
      Site site;
      site.y = sign_extend(get_bits(top_->site_sum, 0, 27), 27);
      site.x = sign_extend(get_bits(top_->site_sum, 27, 27), 27);
      site.occ = sign_extend(get_bits(top_->site_sum, 54, 27), 27);
      site.col = int(get_bits(top_->site_sum, 81, 7));
      site.row = int(get_bits(top_->site_sum, 88, 7));
      check_site(site);
    }

    // The count of hist_address is registered at the edge that just passed.
    if (hist_reading_ >= 0) {
      current_result_.hist[hist_address] = top_->hist_count;
      if (++hist_reading_ == 256) {
        check_result(hist_index_, current_result_);
        hist_reading_ = -1;
      }
    }

    // A result without a histogram, such as an aborted frame's, may follow the
    // one before at once, and the export bank must keep the earlier histogram.
    if (top_->result_valid) {
      size_t index = results_seen_++;
      Result result;
      result.drift_x = int16_t(top_->drift_x);
      result.drift_y = int16_t(top_->drift_y);
      result.valid = top_->drift_valid;
      if (sites_by_results_ && result.valid) check_site_count(int(index), 0);
      if (index < expected_results_.size() && !expected_results_[index].check_hist) {
        check_result(index, result);
      } else if (hist_reading_ >= 0) {
        fail("frame result while the histogram of the last one is read");
      } else {
        current_result_ = result;
        current_result_.hist.assign(256, -1);
        hist_index_ = index;
        hist_reading_ = 0;
      }
    }
  }

  // SITE CHECKS
  void load_sites(int frame) {
    if (sites_frame_ == frame) return;
    sites_frame_ = frame;
    sites_.clear();
    sites_next_ = 0;
    std::ifstream in(folder_ + "/sites_" + std::to_string(frame) + ".txt");
    Site site;
    while (in >> site.row >> site.col >> site.occ >> site.x >> site.y) sites_.push_back(site);
  }

  // Sites belong to the frame of the next result when the start tokens are
  // held back, which holds while a frame's first row comes after the result
  // of the frame before.
  void check_site(const Site& site) {
    load_sites(sites_by_results_ ? int(results_seen_) : starts_seen_ - 1);
    if (sites_next_ >= sites_.size()) {
      fail("frame " + std::to_string(token_frame_) + ": unexpected site output at row " +
           std::to_string(site.row) + " column " + std::to_string(site.col));
      return;
    }
    const Site& want = sites_[sites_next_++];
    if (site.row != want.row || site.col != want.col || site.occ != want.occ || site.x != want.x ||
        site.y != want.y) {
      char text[256];
      std::snprintf(text, sizeof text,
                    "frame %d site (%d,%d): So %lld Sx %lld Sy %lld, expected (%d,%d) %lld %lld %lld",
                    token_frame_, site.row, site.col, (long long)site.occ, (long long)site.x,
                    (long long)site.y, want.row, want.col, (long long)want.occ, (long long)want.x,
                    (long long)want.y);
      fail(text);
    }
    sites_checked_++;
  }

  void check_site_count(int frame, int status) {
    load_sites(frame);
    if (status != 3 && !sites_.empty() && sites_next_ != sites_.size())
      fail("frame " + std::to_string(frame) + ": " + std::to_string(sites_next_) + " sites out of " +
           std::to_string(sites_.size()));
  }

  // RESULT CHECKS
  struct Result {
    int drift_x = 0, drift_y = 0, valid = 0;
    std::vector<int64_t> hist;
  };

  void load_expected_results() {
    std::ifstream in(folder_ + "/results.txt");
    std::string head, hist_line;
    while (std::getline(in, head) && std::getline(in, hist_line)) {
      ExpectedResult want{};
      std::istringstream words(head);
      words >> want.frame >> want.status >> want.drift_x >> want.drift_y >> want.valid >> want.check_hist
          >> want.lossy;
      std::istringstream counts(hist_line);
      int64_t count;
      while (counts >> count) want.hist.push_back(count);
      expected_results_.push_back(want);
    }
  }

  void check_result(size_t index, const Result& got) {
    results_done_++;
    if (index >= expected_results_.size()) {
      fail("more frame results than expected");
      return;
    }
    const ExpectedResult& want = expected_results_[index];
    std::string name = "frame " + std::to_string(want.frame);
    bool aborted = got.drift_x == 0 && got.drift_y == 0 && got.valid == 0;
    if (want.lossy && aborted) return;
    if (got.drift_x != want.drift_x || got.drift_y != want.drift_y || got.valid != want.valid)
      fail(name + ": drift " + std::to_string(got.drift_x) + " " + std::to_string(got.drift_y) + " valid " +
           std::to_string(got.valid) + ", expected " + std::to_string(want.drift_x) + " " +
           std::to_string(want.drift_y) + " valid " + std::to_string(want.valid));
    if (want.check_hist) {
      for (int bin = 0; bin < 256; bin++) {
        if (got.hist[size_t(bin)] != want.hist[size_t(bin)]) {
          fail(name + ": histogram bin " + std::to_string(bin) + " holds " + std::to_string(got.hist[size_t(bin)]) +
               ", expected " + std::to_string(want.hist[size_t(bin)]));
          break;
        }
      }
    }
  }

  // TOKEN CHECKS
  void final_checks() {
    std::ifstream in(folder_ + "/tokens.txt");
    std::vector<ExpectedFrame> frames;
    std::string tag;
    while (in >> tag) {
      if (tag == "F") {
        ExpectedFrame frame{};
        in >> frame.frame >> frame.start_status >> frame.start_row >> frame.status >> frame.rows_min >>
            frame.rows_max >> frame.first_row >> frame.end_row >> frame.lossy;
        frames.push_back(frame);
      } else {
        std::string bits;
        in >> bits;
        frames.back().bits.push_back(bits);
      }
    }

    size_t next = 0;
    for (const ExpectedFrame& frame : frames) {
      std::string name = "frame " + std::to_string(frame.frame);
      bool started = next < tokens_.size() && tokens_[next].kind == 0 && tokens_[next].frame == frame.frame;
      if (frame.start_status < 0 || (frame.lossy && !started)) {
        if (started) {
          fail(name + ": unexpected frame start token");
          return;
        }
      } else if (!started || tokens_[next].status != frame.start_status || tokens_[next].row != frame.start_row) {
        fail(name + ": missing or wrong frame start token");
        return;
      } else {
        next++;
      }
      int rows = 0;
      while (started && next < tokens_.size() && tokens_[next].kind == 1) {
        const Token& row = tokens_[next++];
        if (row.frame != frame.frame || row.row != frame.first_row + rows || rows >= frame.rows_max ||
            row.bits != frame.bits[size_t(rows)]) {
          fail(name + ": row token " + std::to_string(row.row) + " differs (bits " + row.bits + ")");
          return;
        }
        rows++;
      }
      if (!frame.lossy && rows < frame.rows_min) fail(name + ": only " + std::to_string(rows) + " rows");
      if (frame.status == kNoEnd) continue;
      bool lost = frame.lossy && (!started || rows < frame.rows_max);
      int status = lost ? kAborted : frame.status;
      int end_row = lost ? -1 : frame.end_row;
      if (next >= tokens_.size() || tokens_[next].kind != 2 || tokens_[next].frame != frame.frame ||
          tokens_[next].status != status || (end_row >= 0 && tokens_[next].row != end_row)) {
        fail(name + ": missing or wrong frame end token, expected status " + std::to_string(status) +
             " row " + std::to_string(end_row) +
             (next < tokens_.size() ? ", got kind " + std::to_string(tokens_[next].kind) + " frame " +
                                          std::to_string(tokens_[next].frame) + " status " +
                                          std::to_string(tokens_[next].status) + " row " +
                                          std::to_string(tokens_[next].row)
                                    : ""));
        return;
      }
      next++;
    }
    if (next != tokens_.size()) fail("tokens after the last expected frame");
    if (results_done_ != expected_results_.size() || hist_reading_ >= 0)
      fail("frame results do not match the frames sent");
  }

  int fail(const std::string& text) {
    std::printf("FAIL %s (cycle %d)\n", text.c_str(), cycles_);
    failures_++;
    return 1;
  }

  std::string folder_;
  std::mt19937 rng_;
  std::unique_ptr<Vpix_top> top_;
  bool trace_ = false;  // +trace prints every token taken and reset release, with its cycle
  int cycles_ = 0;
  int stalls_ = 0;
  int failures_ = 0;

  Feed feeds_[kStripes];
  std::deque<FrameJob> jobs_;
  int job_frame_ = -1;
  std::string job_cut_kind_;
  int gap_left_ = 0;
  int gap_per_mille_ = 0;
  int stripe_gap_[kStripes] = {};
  int sent_frame_ = -1, sent_line_ = -1;
  int link_lost_left_ = 0, rx_reset_left_ = 0;

  int tok_block_ = 0;
  int plan_time_ = 0;           // cycles the crossing is held after an OK end token
  bool sites_by_results_ = false;
  int lists_frozen_ = 0;
  int plan_reset_left_ = 0;
  int old_lists_ = 0;
  int ends_seen_ = 0;
  uint16_t lists_done_ = 0;

  bool reg_pending_ = false;
  bool rsp_seen_ = false;
  uint32_t rsp_error_ = 0, rsp_data_ = 0;

  std::vector<Token> tokens_;
  int token_frame_ = -1;
  int starts_seen_ = 0;
  int sites_frame_ = -1;
  std::vector<Site> sites_;
  size_t sites_next_ = 0;
  size_t sites_checked_ = 0;

  std::vector<ExpectedResult> expected_results_;
  Result current_result_;
  size_t hist_index_ = 0;
  size_t results_seen_ = 0, results_done_ = 0;
  int hist_reading_ = -1;

  bool link_mode_ = false;
  int link_limit_ = 0, link_peak_ = 0, link_gap_ = 0;
  int link_base_ = 0, link_start_ = 0;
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
