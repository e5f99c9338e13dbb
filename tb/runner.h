#pragma once

#include <signal.h>
#include <sys/wait.h>
#include <unistd.h>

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <string>
#include <vector>

struct TestOptions {
    bool full = false;
    uint64_t seed = 1;
};

struct Outcome {
    bool passed;
    std::string reason;
};

using TestFunction = std::function<Outcome(const TestOptions&)>;

struct TestEntry {
    std::string name;
    TestFunction function;
    bool short_suite;
    bool full_suite;
};

inline std::vector<TestEntry>& test_registry()
{
    static std::vector<TestEntry> tests;
    return tests;
}

struct RegisterTest {
    RegisterTest(const char* name, TestFunction function, bool short_suite = true, bool full_suite = true)
    {
        test_registry().push_back({name, std::move(function), short_suite, full_suite});
    }
};

inline std::string strprintf_runner(const char* format, double value)
{
    char text[128];
    std::snprintf(text, sizeof text, format, value);
    return text;
}

// Every selected test runs in its own child process, so a crash or a hang fails that test alone.
// The child's output goes to <log dir>/<name>.log and its last line carries the verdict.
inline int run_tests(int argc, char** argv)
{
    TestOptions options;
    std::vector<std::string> names;
    std::string suite, log_dir = ".";
    unsigned jobs = 1;
    double timeout_s = 1800;
    for (int n = 1; n < argc; ++n) {
        std::string argument = argv[n];
        auto value = [&] { return n + 1 < argc ? std::string(argv[++n]) : std::string(); };
        if (argument == "--full")
            options.full = true;
        else if (argument == "--seed")
            options.seed = std::strtoull(value().c_str(), nullptr, 0);
        else if (argument == "--suite")
            suite = value();
        else if (argument == "--jobs")
            jobs = unsigned(std::max(1, std::atoi(value().c_str())));
        else if (argument == "--timeout")
            timeout_s = std::atof(value().c_str());
        else if (argument == "--log-dir")
            log_dir = value();
        else if (argument == "--list") {
            for (const auto& test : test_registry())
                std::printf("%s%s%s\n", test.name.c_str(), test.short_suite ? " short" : "",
                            test.full_suite ? " full" : "");
            return 0;
        } else
            names.push_back(argument);
    }
    if (suite == "full")
        options.full = true;

    std::vector<const TestEntry*> selected;
    for (const auto& test : test_registry()) {
        bool wanted = suite == "short" ? test.short_suite : suite == "full" ? test.full_suite : false;
        for (const auto& name : names)
            wanted = wanted || name == test.name;
        if (wanted)
            selected.push_back(&test);
    }
    unsigned passed = 0, failed = 0;
    for (const auto& name : names) {
        bool known = false;
        for (const auto& test : test_registry())
            known = known || test.name == name;
        if (!known) {
            std::printf("FAIL %s: no such test\n", name.c_str());
            ++failed;
        }
    }
    if (selected.empty() && names.empty()) {
        std::printf("FAIL: no test selected (give names, --suite short or --suite full)\n");
        std::printf("0 passed, 1 failed\n");
        return 1;
    }

    struct Child {
        pid_t pid;
        const TestEntry* test;
        std::chrono::steady_clock::time_point start;
        std::string log;
    };
    std::vector<Child> running;
    size_t next = 0;
    auto start_child = [&](const TestEntry* test) {
        std::string log = log_dir + "/" + test->name + ".log";
        std::fflush(stdout);
        pid_t pid = fork();
        if (pid == 0) {
            if (!std::freopen(log.c_str(), "w", stdout))
                _exit(3);
            dup2(fileno(stdout), fileno(stderr));
            Outcome outcome{false, "exception"};
            try {
                outcome = test->function(options);
            } catch (const std::exception& exception) {
                outcome = {false, std::string("exception: ") + exception.what()};
            }
            std::printf("%s %s: %s\n", outcome.passed ? "PASS" : "FAIL", test->name.c_str(), outcome.reason.c_str());
            std::fflush(stdout);
            _exit(outcome.passed ? 0 : 1);
        }
        running.push_back({pid, test, std::chrono::steady_clock::now(), log});
    };
    auto verdict = [](const std::string& log, const std::string& name) {
        std::ifstream in(log);
        std::string line, last;
        while (std::getline(in, line))
            if (line.rfind("PASS " + name + ":", 0) == 0 || line.rfind("FAIL " + name + ":", 0) == 0)
                last = line;
        return last;
    };

    while (next < selected.size() || !running.empty()) {
        while (next < selected.size() && running.size() < jobs)
            start_child(selected[next++]);
        usleep(20000);
        for (size_t n = 0; n < running.size();) {
            Child& child = running[n];
            int status = 0;
            pid_t done = waitpid(child.pid, &status, WNOHANG);
            double elapsed = std::chrono::duration<double>(std::chrono::steady_clock::now() - child.start).count();
            if (done == 0 && elapsed < timeout_s) {
                ++n;
                continue;
            }
            std::string line;
            if (done == 0) {
                kill(child.pid, SIGKILL);
                waitpid(child.pid, &status, 0);
                line = "FAIL " + child.test->name + strprintf_runner(": wall-clock timeout after %.0f s", timeout_s);
            } else {
                line = verdict(child.log, child.test->name);
                bool exit_ok = WIFEXITED(status) && WEXITSTATUS(status) == 0;
                if (line.empty())
                    line = "FAIL " + child.test->name + ": crashed without a verdict (status " + std::to_string(status) + ")";
                else if (line.rfind("PASS", 0) == 0 && !exit_ok)
                    line = "FAIL " + child.test->name + ": nonzero exit after PASS";
            }
            bool ok = line.rfind("PASS", 0) == 0;
            ok ? ++passed : ++failed;
            std::printf("%s (%.1f s, log %s)\n", line.c_str(), elapsed, child.log.c_str());
            std::fflush(stdout);
            running.erase(running.begin() + long(n));
        }
    }
    std::printf("%u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}
