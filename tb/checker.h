#pragma once

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

// Collects failures from every model of one test. Nothing is printed here, so a self-test that
// plants a fault can inspect what was caught.
class Checker {
public:
    void fail(int64_t time_ps, const std::string& source, const std::string& message)
    {
        ++per_source_[source];
        ++count_;
        if (messages_.size() < 200)
            messages_.push_back(format_time(time_ps) + " " + source + ": " + message);
    }

    size_t count() const { return count_; }
    size_t count(const std::string& source) const
    {
        auto found = per_source_.find(source);
        return found == per_source_.end() ? 0 : found->second;
    }
    const std::vector<std::string>& messages() const { return messages_; }

    bool contains(const std::string& text) const
    {
        for (const auto& message : messages_)
            if (message.find(text) != std::string::npos)
                return true;
        return false;
    }

    void clear()
    {
        messages_.clear();
        per_source_.clear();
        count_ = 0;
    }

    void print(FILE* out, size_t limit = 12) const
    {
        for (size_t n = 0; n < messages_.size() && n < limit; ++n)
            std::fprintf(out, "  %s\n", messages_[n].c_str());
        if (count_ > limit)
            std::fprintf(out, "  ... %zu failures in all\n", count_);
    }

    static std::string format_time(int64_t time_ps)
    {
        char text[32];
        std::snprintf(text, sizeof text, "%.3fus", double(time_ps) * 1e-6);
        return text;
    }

private:
    std::vector<std::string> messages_;
    std::map<std::string, size_t> per_source_;
    size_t count_ = 0;
};

inline std::string strprintf(const char* format, ...) __attribute__((format(printf, 1, 2)));

inline std::string strprintf(const char* format, ...)
{
    char text[512];
    va_list arguments;
    va_start(arguments, format);
    std::vsnprintf(text, sizeof text, format, arguments);
    va_end(arguments);
    return text;
}
