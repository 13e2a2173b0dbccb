// Host side: RGMII byte streams, Ethernet, IPv4 and UDP, register client, datagram order
#include "bench.h"
#include "records.h"

namespace bench {

namespace {

constexpr uint64_t HOST_MAC = 0x020000000100ULL;
constexpr uint32_t HOST_IP = 0x0A000001;
constexpr uint16_t HOST_REGISTER_PORT = 40000;
constexpr uint16_t EVENT_PORT = 50000;
constexpr uint16_t REGISTER_PORT = 50001;
constexpr uint64_t PORT_MAC[PORTS] = {0x020000000000ULL, 0x020000000001ULL};
constexpr uint32_t PORT_IP[PORTS] = {0x0A000010, 0x0A000011};
constexpr uint64_t REPLY_TIMEOUT_PS = 400ULL * 1000000;

uint32_t crc_table[256];

void crc_init()
{
    for (uint32_t n = 0; n < 256; n++) {
        uint32_t c = n;
        for (int k = 0; k < 8; k++)
            c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
        crc_table[n] = c;
    }
}

uint32_t crc32(const uint8_t *data, size_t length)
{
    uint32_t c = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++)
        c = crc_table[(c ^ data[i]) & 0xFF] ^ (c >> 8);
    return c ^ 0xFFFFFFFFu;
}

uint16_t ip_checksum(const uint8_t *data, size_t length)
{
    uint32_t sum = 0;
    for (size_t i = 0; i + 1 < length; i += 2)
        sum += uint32_t(data[i]) << 8 | data[i + 1];
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(~sum);
}

uint32_t get16(const uint8_t *p) { return uint32_t(p[0]) << 8 | p[1]; }
uint32_t get32(const uint8_t *p) { return get16(p) << 16 | get16(p + 2); }
void put16(std::vector<uint8_t> &v, uint32_t x) { v.push_back(uint8_t(x >> 8)); v.push_back(uint8_t(x)); }
void put32(std::vector<uint8_t> &v, uint32_t x) { put16(v, x >> 16); put16(v, x & 0xFFFF); }
void put48(std::vector<uint8_t> &v, uint64_t x) { put16(v, uint32_t(x >> 32)); put32(v, uint32_t(x)); }

// Transmit side of one DUT port as seen at its pins
struct TxMonitor {
    std::vector<uint8_t> frame;
    bool active = false;
    int idle = 100;
    uint64_t start_ps = 0;
    uint64_t frames = 0;
    uint64_t bad = 0;
    bool cut_allowed = false;
    uint64_t cut = 0;
    PortTraffic traffic;
};

// Receive side of one DUT port, fed byte by byte
struct RxDriver {
    std::deque<int> bytes;   // -1 idle
    bool arm_next = false;
    ResetWatch watch = ResetWatch::Port;
    bool early = false;
    std::vector<int> armed;
    bool reset_seen = false;
    bool armed_sent = false;
};

struct Echo {
    uint16_t identifier;
    uint16_t sequence;
    std::vector<uint8_t> data;
};

struct Pending {
    uint16_t sequence;
    int port;
    std::vector<RegisterOp> ops;
    ReplyHandler handler;
    uint64_t sent_ps;
};

struct Datagram {
    int port;
    int flags;
    unsigned offset;
    std::vector<uint8_t> payload;
};

TxMonitor monitors[PORTS];
RxDriver drivers[PORTS];
std::map<uint16_t, Pending> pending;
uint16_t next_request = 1;
std::map<uint32_t, Datagram> reorder;
uint32_t next_sequence = 0;
bool sequence_started = false;
uint64_t datagram_count = 0;
RecordParser parser;
uint64_t arp_count[PORTS] = {};
uint64_t echo_count[PORTS] = {};
std::deque<Echo> echoes[PORTS];
bool restart_expected = false;
uint64_t restart_after_ps = 0;

void send_frame(int port, const std::vector<uint8_t> &ethernet)
{
    std::vector<uint8_t> frame = ethernet;
    while (frame.size() < 60)
        frame.push_back(0);
    uint32_t fcs = crc32(frame.data(), frame.size());
    for (int i = 0; i < 4; i++)
        frame.push_back(uint8_t(fcs >> (8 * i)));

    std::vector<int> bytes(7, 0x55);
    bytes.push_back(0xD5);
    bytes.insert(bytes.end(), frame.begin(), frame.end());
    bytes.insert(bytes.end(), 12, -1);

    RxDriver &driver = drivers[port];
    if (driver.arm_next) {
        driver.arm_next = false;
        driver.armed = bytes;
        driver.reset_seen = false;
        return;
    }
    driver.bytes.insert(driver.bytes.end(), bytes.begin(), bytes.end());
}

// IPv4 header without options; the checksum is filled in
void put_ipv4(std::vector<uint8_t> &f, unsigned protocol, size_t payload_bytes, uint32_t source, uint32_t destination)
{
    size_t start = f.size();
    f.push_back(0x45);
    f.push_back(0);
    put16(f, uint32_t(20 + payload_bytes));
    put16(f, 0);
    put16(f, 0x4000);
    f.push_back(64);
    f.push_back(uint8_t(protocol));
    put16(f, 0);
    put32(f, source);
    put32(f, destination);
    uint16_t sum = ip_checksum(&f[start], 20);
    f[start + 10] = uint8_t(sum >> 8);
    f[start + 11] = uint8_t(sum);
}

void send_udp(int port, uint16_t source_port, uint16_t destination_port, const std::vector<uint8_t> &payload)
{
    std::vector<uint8_t> f;
    put48(f, PORT_MAC[port]);
    put48(f, HOST_MAC);
    put16(f, 0x0800);
    put_ipv4(f, 17, 8 + payload.size(), HOST_IP, PORT_IP[port]);

    put16(f, source_port);
    put16(f, destination_port);
    put16(f, uint32_t(8 + payload.size()));
    put16(f, 0);
    f.insert(f.end(), payload.begin(), payload.end());
    send_frame(port, f);
}

void register_reply(int port, const uint8_t *p, size_t length)
{
    if (!check(length >= 6 && get16(p) == 0x4D53, "port %d: register reply magic", port))
        return;
    uint16_t sequence = uint16_t(get16(p + 2));
    auto it = pending.find(sequence);
    if (!check(it != pending.end(), "port %d: register reply %u matches a request", port, sequence))
        return;
    Pending request = it->second;
    pending.erase(it);
    size_t count = p[4];
    check(count == request.ops.size() && length >= 6 + 8 * count,
          "port %d: register reply %u has %zu results for %zu operations", port, sequence, count, request.ops.size());
    std::vector<RegisterResult> results;
    for (size_t i = 0; i < count && 6 + 8 * (i + 1) <= length; i++) {
        const uint8_t *r = p + 6 + 8 * i;
        RegisterResult result;
        result.operation = r[0];
        result.status = r[1];
        result.address = uint16_t(get16(r + 2));
        result.data = get32(r + 4);
        if (i < request.ops.size())
            check(result.operation == request.ops[i].operation && result.address == request.ops[i].address,
                  "register reply %u result %zu echoes operation and address", sequence, i);
        results.push_back(result);
    }
    if (request.handler)
        request.handler(results);
}

// The first datagram to start after a system reset restarts the sequence
// numbers. What the reorder window holds from before is lost with the
// datagrams that the reset cut on the wire.
void sequence_restart(int port, uint32_t sequence, int flags)
{
    restart_expected = false;
    uint32_t expected = planted("system-reset") ? 1 : 0;
    caught(check(sequence == expected, "port %d: first datagram after the system reset has sequence %u (%u)", port,
                 expected, sequence),
           "system-reset");
    check(flags & 1, "port %d: first datagram after the system reset carries the restart flag", port);
    note("datagram sequence restarts at %u on port %d, %zu datagrams held from before the reset dropped", sequence,
         port, reorder.size());
    reorder.clear();
    next_sequence = sequence;
    sequence_started = true;
    reference_system_reset();
}

void event_datagram(int port, const uint8_t *p, size_t length, uint64_t start_ps)
{
    if (!check(length >= 12, "port %d: event datagram holds its header", port))
        return;
    check(get16(p) == 0x4D44, "port %d: datagram magic 0x%04X", port, get16(p));
    check(p[2] >> 4 == 1 && (p[2] & 0xF) == port, "port %d: datagram version and port byte 0x%02X", port, p[2]);
    uint32_t sequence = get32(p + 4);
    if (restart_expected && restart_after_ps != 0 && start_ps > restart_after_ps)
        sequence_restart(port, sequence, p[3]);
    unsigned payload_length = get16(p + 10);
    check(payload_length == length - 12 && payload_length <= 1460 && payload_length > 0,
          "port %d: datagram %u payload length %u in %zu bytes", port, sequence, payload_length, length - 12);
    check(reorder.find(sequence) == reorder.end() && (!sequence_started || sequence >= next_sequence),
          "datagram sequence %u is not repeated", sequence);
    Datagram datagram;
    datagram.port = port;
    datagram.flags = p[3];
    datagram.offset = get16(p + 8);
    datagram.payload.assign(p + 12, p + length);
    reorder[sequence] = datagram;
    datagram_count++;

    if (!sequence_started) {
        sequence_started = true;
        next_sequence = reorder.begin()->first;
        check(next_sequence == 0, "first datagram has sequence number 0 (%u)", next_sequence);
    }
    while (!reorder.empty() && reorder.begin()->first == next_sequence) {
        const Datagram &d = reorder.begin()->second;
        parser.datagram(next_sequence, d.flags, d.offset, d.payload);
        reorder.erase(reorder.begin());
        next_sequence++;
    }
    check(reorder.size() < 64, "datagram reorder window stays under 64 (sequence %u missing)", next_sequence);
}

// A frame that a system reset cuts short is counted, not checked
bool frame_whole(const std::vector<uint8_t> &raw)
{
    size_t i = 0;
    while (i < raw.size() && raw[i] == 0x55)
        i++;
    if (i != 7 || i >= raw.size() || raw[i] != 0xD5)
        return false;
    const uint8_t *f = raw.data() + i + 1;
    size_t length = raw.size() - i - 1;
    if (length < 64 || length > 1522)
        return false;
    uint32_t fcs = uint32_t(f[length - 4]) | uint32_t(f[length - 3]) << 8 | uint32_t(f[length - 2]) << 16 |
                   uint32_t(f[length - 1]) << 24;
    return crc32(f, length - 4) == fcs;
}

void arp_reply(int port, uint64_t destination, const uint8_t *a, size_t length)
{
    if (!check(length >= 28, "port %d: ARP reply length %zu", port, length))
        return;
    uint64_t sender = uint64_t(get16(a + 8)) << 32 | get32(a + 10);
    uint64_t target = uint64_t(get16(a + 18)) << 32 | get32(a + 20);
    uint64_t expected_sender = PORT_MAC[port] ^ (planted("arp") ? 1 : 0);
    check(destination == HOST_MAC, "port %d: ARP reply goes to the requester", port);
    check(get16(a) == 1 && get16(a + 2) == 0x0800 && a[4] == 6 && a[5] == 4,
          "port %d: ARP reply hardware and protocol fields", port);
    check(get16(a + 6) == 2, "port %d: ARP operation %u is a reply", port, get16(a + 6));
    caught(check(sender == expected_sender && get32(a + 14) == PORT_IP[port],
                 "port %d: ARP reply names the port, %012llx at %08x", port, (unsigned long long)sender, get32(a + 14)),
           "arp");
    check(target == HOST_MAC && get32(a + 24) == HOST_IP, "port %d: ARP reply target is the requester", port);
    arp_count[port]++;
}

void echo_reply(int port, const uint8_t *ip, const uint8_t *icmp, size_t length)
{
    check(get32(ip + 16) == HOST_IP, "port %d: echo reply goes to the requester's IP", port);
    if (!check(length >= 8 && ip_checksum(icmp, length) == 0, "port %d: ICMP checksum of the echo reply", port))
        return;
    check(icmp[0] == 0 && icmp[1] == 0, "port %d: ICMP type %u code %u is an echo reply", port, icmp[0], icmp[1]);
    uint16_t identifier = uint16_t(get16(icmp + 4));
    uint16_t sequence = uint16_t(get16(icmp + 6));
    std::deque<Echo> &waiting = echoes[port];
    auto it = waiting.begin();
    while (it != waiting.end() && !(it->identifier == identifier && it->sequence == sequence))
        ++it;
    if (!check(it != waiting.end(), "port %d: echo reply %u/%u answers a request", port, identifier, sequence))
        return;
    std::vector<uint8_t> expected = it->data;
    if (planted("echo") && !expected.empty())
        expected[0] ^= 1;
    caught(check(length - 8 == expected.size() && std::equal(expected.begin(), expected.end(), icmp + 8),
                 "port %d: echo reply %u/%u returns the %zu data bytes (%zu)", port, identifier, sequence,
                 expected.size(), length - 8),
           "echo");
    note("port %d: echo reply %u/%u, %zu data bytes", port, identifier, sequence, length - 8);
    waiting.erase(it);
    echo_count[port]++;
}

void frame_received(int port, const std::vector<uint8_t> &raw, uint64_t start_ps)
{
    TxMonitor &monitor = monitors[port];
    monitor.frames++;
    if (monitor.cut_allowed) {
        if (restart_after_ps != 0 && start_ps > restart_after_ps)
            monitor.cut_allowed = false;
        else if (!frame_whole(raw)) {
            monitor.cut++;
            note("port %d: frame of %zu bytes cut by the system reset", port, raw.size());
            return;
        }
    }
    size_t i = 0;
    while (i < raw.size() && raw[i] == 0x55)
        i++;
    if (!check(i == 7 && i < raw.size() && raw[i] == 0xD5, "port %d: preamble and SFD", port)) {
        monitor.bad++;
        return;
    }
    const uint8_t *f = raw.data() + i + 1;
    size_t length = raw.size() - i - 1;
    if (!check(length >= 64 && length <= 1522, "port %d: frame length %zu", port, length)) {
        monitor.bad++;
        return;
    }
    uint32_t fcs = uint32_t(f[length - 4]) | uint32_t(f[length - 3]) << 8 | uint32_t(f[length - 2]) << 16 |
                   uint32_t(f[length - 1]) << 24;
    if (!check(crc32(f, length - 4) == fcs, "port %d: frame check sequence", port)) {
        monitor.bad++;
        return;
    }
    uint64_t destination = uint64_t(get16(f)) << 32 | get32(f + 2);
    uint64_t source = uint64_t(get16(f + 6)) << 32 | get32(f + 8);
    uint32_t type = get16(f + 12);
    check(source == PORT_MAC[port], "port %d: source MAC %012llx", port, (unsigned long long)source);
    if (type == 0x0806) {
        arp_reply(port, destination, f + 14, length - 4 - 14);
        return;
    }
    if (!check(type == 0x0800, "port %d: Ethernet type 0x%04x", port, type))
        return;

    const uint8_t *ip = f + 14;
    unsigned total = get16(ip + 2);
    if (!check(ip[0] == 0x45 && total >= 28 && 14 + total <= length - 4, "port %d: IPv4 header and length", port))
        return;
    check(ip_checksum(ip, 20) == 0, "port %d: IPv4 header checksum", port);
    check(get32(ip + 12) == PORT_IP[port], "port %d: source IP %08x", port, get32(ip + 12));
    check(length - 4 - 14 - total < 46, "port %d: padding only up to the minimum frame", port);
    if (ip[9] == 1) {
        check(destination == HOST_MAC, "port %d: echo reply goes to the requester's MAC", port);
        echo_reply(port, ip, ip + 20, total - 20);
        return;
    }
    check(ip[9] == 17, "port %d: IPv4 protocol %u", port, ip[9]);

    const uint8_t *udp = ip + 20;
    unsigned udp_length = get16(udp + 4);
    if (!check(udp_length == total - 20, "port %d: UDP length %u against IPv4 length %u", port, udp_length, total))
        return;
    unsigned source_port = get16(udp);
    unsigned destination_port = get16(udp + 2);
    const uint8_t *payload = udp + 8;
    size_t payload_length = udp_length - 8;

    if (source_port == REGISTER_PORT) {
        check(destination == HOST_MAC && destination_port == HOST_REGISTER_PORT,
              "port %d: register reply goes back to the requester", port);
        register_reply(port, payload, payload_length);
    } else if (source_port == EVENT_PORT) {
        check(destination == HOST_MAC && get32(ip + 16) == HOST_IP && destination_port == EVENT_PORT,
              "port %d: event datagram goes to the configured destination", port);
        monitor.traffic.wire_bytes += raw.size() + 12;
        monitor.traffic.record_bytes += payload_length >= 12 ? payload_length - 12 : 0;
        monitor.traffic.datagrams++;
        event_datagram(port, payload, payload_length, start_ps);
    } else {
        check(false, "port %d: UDP source port %u", port, source_port);
    }
}

} // namespace

void host_setup()
{
    crc_init();
    parser.reset();
}

uint16_t register_request(int port, const std::vector<RegisterOp> &ops, ReplyHandler handler)
{
    uint16_t sequence = next_request++;
    std::vector<uint8_t> payload;
    put16(payload, 0x4D52);
    put16(payload, sequence);
    payload.push_back(uint8_t(ops.size()));
    payload.push_back(0);
    for (const RegisterOp &op : ops) {
        payload.push_back(uint8_t(op.operation));
        payload.push_back(0);
        put16(payload, op.address);
        put32(payload, op.data);
    }
    pending[sequence] = Pending{sequence, port, ops, handler, now_ps()};
    send_udp(port, HOST_REGISTER_PORT, REGISTER_PORT, payload);
    return sequence;
}

void register_forget(uint16_t sequence) { pending.erase(sequence); }

void arm_next_frame(int port, ResetWatch watch, bool early)
{
    RxDriver &driver = drivers[port];
    driver.arm_next = true;
    driver.watch = watch;
    driver.early = early;
    driver.armed_sent = false;
}

bool armed_frame_sent(int port) { return drivers[port].armed_sent; }

uint32_t port_ip(int port) { return PORT_IP[port]; }

void arp_send(int port, uint32_t target_ip)
{
    std::vector<uint8_t> f;
    put48(f, 0xFFFFFFFFFFFFULL);
    put48(f, HOST_MAC);
    put16(f, 0x0806);
    put16(f, 1);
    put16(f, 0x0800);
    f.push_back(6);
    f.push_back(4);
    put16(f, 1);
    put48(f, HOST_MAC);
    put32(f, HOST_IP);
    put48(f, 0);
    put32(f, target_ip);
    send_frame(port, f);
}

uint64_t arp_answers(int port) { return arp_count[port]; }

// Data lengths are even, because ip_checksum sums whole 16-bit words
void echo_send(int port, uint16_t identifier, uint16_t sequence, size_t data_bytes)
{
    Echo echo{identifier, sequence, {}};
    for (size_t i = 0; i < data_bytes; i++)
        echo.data.push_back(uint8_t(i * 7 + sequence));

    std::vector<uint8_t> icmp;
    icmp.push_back(8);
    icmp.push_back(0);
    put16(icmp, 0);
    put16(icmp, identifier);
    put16(icmp, sequence);
    icmp.insert(icmp.end(), echo.data.begin(), echo.data.end());
    uint16_t sum = ip_checksum(icmp.data(), icmp.size());
    icmp[2] = uint8_t(sum >> 8);
    icmp[3] = uint8_t(sum);

    std::vector<uint8_t> f;
    put48(f, PORT_MAC[port]);
    put48(f, HOST_MAC);
    put16(f, 0x0800);
    put_ipv4(f, 1, icmp.size(), HOST_IP, PORT_IP[port]);
    f.insert(f.end(), icmp.begin(), icmp.end());
    echoes[port].push_back(echo);
    send_frame(port, f);
}

uint64_t echo_answers(int port) { return echo_count[port]; }

void system_reset_begin()
{
    for (TxMonitor &monitor : monitors)
        monitor.cut_allowed = true;
    restart_expected = true;
    restart_after_ps = 0;
}

void system_reset_end() { restart_after_ps = now_ps(); }

PortTraffic port_traffic(int port) { return monitors[port].traffic; }

int registers_outstanding()
{
    for (auto it = pending.begin(); it != pending.end();) {
        if (now_ps() - it->second.sent_ps > REPLY_TIMEOUT_PS) {
            check(false, "register request %u on port %d answered within 400 us", it->first, it->second.port);
            it = pending.erase(it);
        } else {
            ++it;
        }
    }
    return int(pending.size());
}

uint64_t datagrams_received() { return datagram_count; }

void host_finish()
{
    check(reorder.empty(), "no datagram is missing from the sequence (%zu held back)", reorder.size());
    for (int p = 0; p < PORTS; p++) {
        note("port %d: %llu frames, %llu bad, %llu cut by a system reset", p, (unsigned long long)monitors[p].frames,
             (unsigned long long)monitors[p].bad, (unsigned long long)monitors[p].cut);
        check(echoes[p].empty(), "port %d: every echo request answered (%zu left)", p, echoes[p].size());
    }
    parser.finish();
}

} // namespace bench

using namespace bench;

extern "C" void tb_eth_tx(int port, int data, int enable, int error)
{
    TxMonitor &monitor = monitors[port];
    if (enable) {
        if (!monitor.active) {
            check(monitor.idle >= 12 || monitor.cut_allowed, "port %d: interframe gap %d", port, monitor.idle);
            monitor.active = true;
            monitor.frame.clear();
            monitor.start_ps = now_ps();
        }
        check(!error, "port %d: transmit error", port);
        monitor.frame.push_back(uint8_t(data));
    } else if (monitor.active) {
        monitor.active = false;
        monitor.idle = 1;
        frame_received(port, monitor.frame, monitor.start_ps);
    } else if (monitor.idle < 1000) {
        monitor.idle++;
    }
}

// Returns {error, valid, byte} for the next receive clock. The reset levels
// are those before the edge that takes the value.
extern "C" int tb_eth_rx(int port, int port_reset, int system_reset)
{
    RxDriver &driver = drivers[port];
    if (!driver.armed.empty()) {
        bool in_reset = (driver.watch == ResetWatch::Port ? port_reset : system_reset) != 0;
        driver.reset_seen |= in_reset;
        if (driver.reset_seen && driver.early) {
            driver.bytes.insert(driver.bytes.end(), driver.armed.begin(), driver.armed.end());
            driver.armed.clear();
            driver.armed_sent = true;
            note("port %d: armed frame queued inside the reset", port);
        } else if (driver.reset_seen && !in_reset) {
            check(driver.bytes.empty(), "port %d: nothing else is on the line when the armed frame starts", port);
            driver.bytes.insert(driver.bytes.begin(), driver.armed.begin(), driver.armed.end());
            driver.armed.clear();
            driver.armed_sent = true;
            note("port %d: armed frame starts in the first receive cycle after the reset", port);
        }
    }
    if (driver.bytes.empty())
        return 0;
    int value = driver.bytes.front();
    driver.bytes.pop_front();
    return value < 0 ? 0 : 0x100 | value;
}
