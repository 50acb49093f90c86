// Switching activity from a VCD file

#include <cerrno>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <unordered_map>
#include <vector>

namespace {

struct Window {
    int64_t begin;
    int64_t end;
    int64_t known_from;
};

struct Variable {
    std::string scope;
    std::string name;
    std::string range;
    int signal;
};

struct Signal {
    int width;
    size_t first_bit;
};

struct BitState {
    char value;
    char before;
    int64_t since;
};

struct BitCount {
    uint64_t toggles;
    uint64_t rises;
    int64_t high;
    uint8_t unknown;
};

[[noreturn]] void fail(const std::string &message) {
    std::fprintf(stderr, "vcd_activity: %s\n", message.c_str());
    std::exit(1);
}

bool known(char value) { return value == '0' || value == '1'; }

int64_t overlap(int64_t from, int64_t to, int64_t begin, int64_t end) {
    int64_t low = from > begin ? from : begin;
    int64_t high = to < end ? to : end;
    return high > low ? high - low : 0;
}

char normal(char value) {
    switch (value) {
    case '0': case '1': return value;
    case 'x': case 'X': return 'x';
    case 'z': case 'Z': return 'z';
    default: return 0;
    }
}

// Buffered reader that hands out whole lines
class Lines {
  public:
    explicit Lines(const char *path) {
        file_ = std::fopen(path, "rb");
        if (!file_) fail(std::string("cannot open ") + path + ": " + std::strerror(errno));
        buffer_.resize(kChunk + 1);
    }
    ~Lines() { if (file_) std::fclose(file_); }

    bool next(const char *&begin, const char *&end) {
        for (;;) {
            char *newline = static_cast<char *>(std::memchr(buffer_.data() + head_, '\n', tail_ - head_));
            if (newline) {
                begin = buffer_.data() + head_;
                end = newline;
                head_ = newline - buffer_.data() + 1;
                return true;
            }
            if (eof_) {
                if (head_ == tail_) return false;
                begin = buffer_.data() + head_;
                end = buffer_.data() + tail_;
                head_ = tail_;
                return true;
            }
            refill();
        }
    }

    uint64_t bytes() const { return bytes_; }

  private:
    static constexpr size_t kChunk = size_t(64) << 20;

    void refill() {
        size_t left = tail_ - head_;
        if (head_ > 0) std::memmove(buffer_.data(), buffer_.data() + head_, left);
        head_ = 0;
        tail_ = left;
        if (tail_ == buffer_.size() - 1) buffer_.resize(buffer_.size() * 2);
        size_t got = std::fread(buffer_.data() + tail_, 1, buffer_.size() - 1 - tail_, file_);
        if (got == 0) {
            if (std::ferror(file_)) fail("read error");
            eof_ = true;
        }
        tail_ += got;
        bytes_ += got;
    }

    FILE *file_ = nullptr;
    std::vector<char> buffer_;
    size_t head_ = 0;
    size_t tail_ = 0;
    bool eof_ = false;
    uint64_t bytes_ = 0;
};

class Activity {
  public:
    Activity(std::vector<double> begin_ps, std::vector<double> end_ps, std::vector<double> known_ps)
        : begin_ps_(std::move(begin_ps)), end_ps_(std::move(end_ps)), known_ps_(std::move(known_ps)) {}

    void read(const char *path) {
        Lines lines(path);
        read_header(lines);
        read_changes(lines);
    }

    void write(const char *path) {
        FILE *out = std::fopen(path, "w");
        if (!out) fail(std::string("cannot write ") + path);
        std::fprintf(out, "# timescale_ps %.6g\n", tick_ps_);
        std::fprintf(out, "# end_tick %lld\n", static_cast<long long>(now_));
        std::fprintf(out, "# changes %llu\n", static_cast<unsigned long long>(changes_));
        std::fprintf(out, "# same_time_changes %llu\n", static_cast<unsigned long long>(same_time_));
        std::fprintf(out, "# windows %zu\n", windows_.size());
        for (const Variable &variable : variables_) {
            const Signal &signal = signals_[variable.signal];
            int msb = signal.width - 1;
            int lsb = 0;
            bool vector = false;
            if (!variable.range.empty()) {
                int high = 0;
                int low = 0;
                if (std::sscanf(variable.range.c_str(), "[%d:%d]", &high, &low) == 2) {
                    msb = high;
                    lsb = low;
                    vector = true;
                } else if (std::sscanf(variable.range.c_str(), "[%d]", &high) == 1) {
                    msb = lsb = high;
                    vector = true;
                } else {
                    fail("unreadable range " + variable.range + " of " + variable.name);
                }
                if (std::abs(msb - lsb) + 1 != signal.width) {
                    fail("range " + variable.range + " of " + variable.name + " does not match its width");
                }
            } else if (signal.width > 1) {
                vector = true;
            }
            int step = msb >= lsb ? -1 : 1;
            for (int index = 0; index < signal.width; ++index) {
                int bit = msb + step * index;
                if (vector) {
                    std::fprintf(out, "%s\t%s[%d]", variable.scope.c_str(), variable.name.c_str(), bit);
                } else {
                    std::fprintf(out, "%s\t%s", variable.scope.c_str(), variable.name.c_str());
                }
                size_t position = signal.first_bit + index;
                for (size_t w = 0; w < windows_.size(); ++w) {
                    const BitCount &count = counts_[position * windows_.size() + w];
                    std::fprintf(out, "\t%llu\t%llu\t%lld\t%d", static_cast<unsigned long long>(count.toggles),
                                 static_cast<unsigned long long>(count.rises), static_cast<long long>(count.high),
                                 count.unknown);
                }
                std::fputc('\n', out);
            }
        }
        if (std::fclose(out) != 0) fail(std::string("cannot write ") + path);
    }

  private:
    static std::vector<std::string> words(const char *begin, const char *end) {
        std::vector<std::string> result;
        const char *p = begin;
        while (p < end) {
            while (p < end && (*p == ' ' || *p == '\t' || *p == '\r')) ++p;
            const char *start = p;
            while (p < end && *p != ' ' && *p != '\t' && *p != '\r') ++p;
            if (p > start) result.emplace_back(start, p);
        }
        return result;
    }

    static uint64_t code_of(const char *begin, const char *end) {
        uint64_t code = 0;
        for (const char *p = begin; p < end; ++p) {
            unsigned char c = static_cast<unsigned char>(*p);
            if (c < 33 || c > 126) return UINT64_MAX;
            code = code * 94 + (c - 32);
            if (code > (uint64_t(1) << 40)) return UINT64_MAX;
        }
        return code;
    }

    int lookup(const char *begin, const char *end) {
        uint64_t code = code_of(begin, end);
        if (code < dense_.size()) return dense_[code];
        auto found = sparse_.find(std::string(begin, end));
        return found == sparse_.end() ? -1 : found->second;
    }

    void read_header(Lines &lines) {
        std::vector<std::string> tokens;
        const char *begin;
        const char *end;
        bool done = false;
        while (!done && lines.next(begin, end)) {
            for (std::string &word : words(begin, end)) {
                tokens.push_back(std::move(word));
                if (tokens.back() == "$enddefinitions") done = true;
            }
        }
        if (!done) fail("no $enddefinitions in the header");

        std::vector<std::string> scopes;
        std::unordered_map<std::string, int> ids;
        size_t bits = 0;
        for (size_t i = 0; i < tokens.size(); ++i) {
            const std::string &token = tokens[i];
            if (token == "$scope") {
                if (i + 2 >= tokens.size()) fail("cut $scope");
                scopes.push_back(tokens[i + 2]);
                i += 2;
            } else if (token == "$upscope") {
                if (scopes.empty()) fail("$upscope outside a scope");
                scopes.pop_back();
            } else if (token == "$timescale") {
                std::string text;
                for (++i; i < tokens.size() && tokens[i] != "$end"; ++i) text += tokens[i];
                double number = std::atof(text.c_str());
                size_t unit = text.find_first_not_of("0123456789.");
                std::string suffix = unit == std::string::npos ? "" : text.substr(unit);
                double scale = suffix == "s" ? 1e12 : suffix == "ms" ? 1e9 : suffix == "us" ? 1e6
                             : suffix == "ns" ? 1e3 : suffix == "ps" ? 1.0 : suffix == "fs" ? 1e-3 : -1;
                if (number <= 0 || scale < 0) fail("unreadable $timescale " + text);
                tick_ps_ = number * scale;
            } else if (token == "$var") {
                size_t stop = i;
                while (stop < tokens.size() && tokens[stop] != "$end") ++stop;
                if (stop == tokens.size() || stop - i < 5) fail("cut $var");
                int width = std::atoi(tokens[i + 2].c_str());
                const std::string &id = tokens[i + 3];
                Variable variable;
                std::string path;
                for (const std::string &scope : scopes) path += (path.empty() ? "" : ".") + scope;
                variable.scope = path;
                variable.name = tokens[i + 4];
                for (size_t k = i + 5; k < stop; ++k) variable.range += tokens[k];
                if (tokens[i + 1] == "real" || tokens[i + 1] == "realtime" || tokens[i + 1] == "string"
                    || tokens[i + 1] == "event") {
                    i = stop;
                    continue;
                }
                if (width < 1) fail("bad width of " + variable.name);
                auto found = ids.find(id);
                if (found == ids.end()) {
                    found = ids.emplace(id, static_cast<int>(signals_.size())).first;
                    signals_.push_back(Signal{width, bits});
                    bits += width;
                } else if (signals_[found->second].width != width) {
                    fail("identifier " + id + " has two widths");
                }
                variable.signal = found->second;
                variables_.push_back(std::move(variable));
                i = stop;
            }
        }
        if (tick_ps_ <= 0) fail("no $timescale in the header");

        // Index identifiers densely where they are short
        uint64_t largest = 0;
        for (const auto &entry : ids) {
            uint64_t code = code_of(entry.first.data(), entry.first.data() + entry.first.size());
            if (code != UINT64_MAX && code > largest) largest = code;
        }
        dense_.assign(std::min<uint64_t>(largest + 1, uint64_t(1) << 24), -1);
        for (const auto &entry : ids) {
            uint64_t code = code_of(entry.first.data(), entry.first.data() + entry.first.size());
            if (code < dense_.size()) dense_[code] = entry.second;
            else sparse_.emplace(entry.first, entry.second);
        }

        states_.assign(bits, BitState{'x', 'x', -1});
        for (size_t w = 0; w < begin_ps_.size(); ++w) {
            windows_.push_back(Window{std::llround(begin_ps_[w] / tick_ps_), std::llround(end_ps_[w] / tick_ps_),
                                      std::llround(known_ps_[w] / tick_ps_)});
        }
        if (windows_.empty()) fail("no window");
        counts_.assign(bits * windows_.size(), BitCount{0, 0, 0, 0});
        std::fprintf(stderr, "vcd_activity: %zu variables, %zu signals, %zu bits, tick %.6g ps\n",
                     variables_.size(), signals_.size(), bits, tick_ps_);
    }

    void close_interval(size_t position, const BitState &state, int64_t until) {
        if (until <= state.since) return;
        for (size_t w = 0; w < windows_.size(); ++w) {
            const Window &window = windows_[w];
            BitCount &count = counts_[position * windows_.size() + w];
            if (state.value == '1') {
                count.high += overlap(state.since, until, window.begin, window.end);
            } else if (state.value != '0') {
                int64_t from = window.known_from > window.begin ? window.known_from : window.begin;
                if (overlap(state.since, until, from, window.end) > 0) count.unknown = 1;
            }
        }
    }

    void count_transition(size_t position, char from, char to, int sign) {
        if (!known(from) || !known(to) || from == to) return;

        // Leave a change at a window's end to the next cycle, so that N cycles give 2N clock toggles
        for (size_t w = 0; w < windows_.size(); ++w) {
            const Window &window = windows_[w];
            if (now_ < window.begin || now_ >= window.end) continue;
            BitCount &count = counts_[position * windows_.size() + w];
            count.toggles += sign;
            if (to == '1') count.rises += sign;
        }
    }

    void change(size_t position, char value) {
        BitState &state = states_[position];
        if (state.since == now_ && started_) {
            // A second change in one time step replaces the first
            if (value == state.value) return;
            ++same_time_;
            count_transition(position, state.before, state.value, -1);
            count_transition(position, state.before, value, +1);
            state.value = value;
            return;
        }
        if (value == state.value) return;
        close_interval(position, state, now_);
        count_transition(position, state.value, value, +1);
        state.before = state.value;
        state.value = value;
        state.since = now_;
        ++changes_;
    }

    void read_changes(Lines &lines) {
        const char *begin;
        const char *end;
        bool in_comment = false;
        uint64_t next_report = uint64_t(1) << 30;
        while (lines.next(begin, end)) {
            while (begin < end && (*begin == ' ' || *begin == '\t' || *begin == '\r')) ++begin;
            while (end > begin && (end[-1] == ' ' || end[-1] == '\t' || end[-1] == '\r')) --end;
            if (begin == end) continue;
            if (in_comment) {
                for (const std::string &word : words(begin, end)) if (word == "$end") in_comment = false;
                continue;
            }
            char first = *begin;
            if (first == '#') {
                char *stop;
                long long time = std::strtoll(begin + 1, &stop, 10);
                if (stop != end) fail("unreadable time " + std::string(begin, end));
                if (time < now_) fail("time goes back at " + std::string(begin, end));
                now_ = time;
                started_ = true;
                if (lines.bytes() >= next_report) {
                    std::fprintf(stderr, "vcd_activity: %.1f GB read, at %.3f ns\n", lines.bytes() / 1e9,
                                 now_ * tick_ps_ / 1000.0);
                    next_report += uint64_t(1) << 30;
                }
                continue;
            }
            if (first == '$') {
                for (const std::string &word : words(begin, end)) {
                    if (word == "$comment") in_comment = true;
                    if (word == "$end") in_comment = false;
                }
                continue;
            }
            if (first == 'b' || first == 'B') {
                const char *space = static_cast<const char *>(std::memchr(begin, ' ', end - begin));
                if (!space) fail("unreadable change " + std::string(begin, end));
                const char *id = space + 1;
                while (id < end && *id == ' ') ++id;
                int index = lookup(id, end);
                if (index < 0) fail("unknown identifier in " + std::string(begin, end));
                const Signal &signal = signals_[index];
                const char *digits = begin + 1;
                int length = static_cast<int>(space - digits);
                if (length < 1 || length > signal.width) fail("bad vector value " + std::string(begin, end));
                char pad = normal(digits[0]) == '1' ? '0' : normal(digits[0]);
                for (int bit = 0; bit < signal.width; ++bit) {
                    int from_right = signal.width - 1 - bit;
                    char value = from_right < length ? normal(digits[length - 1 - from_right]) : pad;
                    if (!value) fail("bad vector value " + std::string(begin, end));
                    change(signal.first_bit + bit, value);
                }
                continue;
            }
            if (first == 'r' || first == 'R' || first == 's' || first == 'S') continue;
            char value = normal(first);
            if (!value) fail("unreadable change " + std::string(begin, end));
            int index = lookup(begin + 1, end);
            if (index < 0) fail("unknown identifier in " + std::string(begin, end));
            const Signal &signal = signals_[index];
            if (signal.width != 1) fail("scalar change of a vector in " + std::string(begin, end));
            change(signal.first_bit, value);
        }

        // Close every bit at the end of each window
        for (size_t position = 0; position < states_.size(); ++position) {
            int64_t last = now_;
            for (const Window &window : windows_) if (window.end > last) last = window.end;
            close_interval(position, states_[position], last);
        }
        std::fprintf(stderr, "vcd_activity: %.2f GB, %llu changes, ended at %.3f ns\n", lines.bytes() / 1e9,
                     static_cast<unsigned long long>(changes_), now_ * tick_ps_ / 1000.0);
    }

    std::vector<double> begin_ps_;
    std::vector<double> end_ps_;
    std::vector<double> known_ps_;
    std::vector<Window> windows_;
    std::vector<Variable> variables_;
    std::vector<Signal> signals_;
    std::vector<int> dense_;
    std::unordered_map<std::string, int> sparse_;
    std::vector<BitState> states_;
    std::vector<BitCount> counts_;
    double tick_ps_ = 0;
    int64_t now_ = 0;
    bool started_ = false;
    uint64_t changes_ = 0;
    uint64_t same_time_ = 0;
};

}  // namespace

int main(int argc, char **argv) {
    if (argc < 6 || (argc - 3) % 3 != 0) {
        std::fprintf(stderr, "usage: vcd_activity VCD OUT BEGIN_NS END_NS KNOWN_FROM_NS [BEGIN_NS END_NS KNOWN_FROM_NS ...]\n");
        return 2;
    }
    std::vector<double> begin_ps;
    std::vector<double> end_ps;
    std::vector<double> known_ps;
    for (int i = 3; i < argc; i += 3) {
        begin_ps.push_back(std::atof(argv[i]) * 1000.0);
        end_ps.push_back(std::atof(argv[i + 1]) * 1000.0);
        known_ps.push_back(std::atof(argv[i + 2]) * 1000.0);
        if (end_ps.back() <= begin_ps.back()) fail("empty window");
    }
    Activity activity(begin_ps, end_ps, known_ps);
    activity.read(argv[1]);
    activity.write(argv[2]);
    return 0;
}
