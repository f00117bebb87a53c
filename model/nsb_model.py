#!/usr/bin/env python3
import json
import sys

# STATUS (SCT, SC, DNR)

SUCCESS = (0, 0x00, 0)
INVALID_OPCODE = (0, 0x01, 1)
INVALID_FIELD = (0, 0x02, 1)
DATA_TRANSFER_ERROR = (0, 0x04, 0)
INTERNAL_ERROR = (0, 0x06, 0)
ABORT_REQUESTED = (0, 0x07, 0)
INVALID_NAMESPACE = (0, 0x0B, 1)
LBA_OUT_OF_RANGE = (0, 0x80, 1)
UNRECOVERED_READ_ERROR = (2, 0x81, 0)

DISK_ERROR_STATUS = {
    "unc": UNRECOVERED_READ_ERROR,
    "idnf": LBA_OUT_OF_RANGE,
    "other": INTERNAL_ERROR,
}

OPCODE_FLUSH = 0x00
OPCODE_WRITE = 0x01
OPCODE_READ = 0x02

PAGE = 4096
SECTOR = 512
TAGS_PER_PORT = 32
PORT_COUNT = 8
NCQ_SECTOR_LIMIT = 65536
LBA_LIMIT = 1 << 48


def number(value):
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


class ModelError(Exception):
    pass


# QUEUES

class CompletionQueue:
    def __init__(self, identifier, entries, vector, interrupts):
        self.identifier = identifier
        self.entries = entries
        self.vector = vector
        self.interrupts = interrupts
        self.tail = 0
        self.head = 0
        self.phase = 1

    def full(self):
        return (self.tail + 1) % self.entries == self.head


class SubmissionQueue:
    def __init__(self, identifier, entries, completion_queue):
        self.identifier = identifier
        self.entries = entries
        self.completion_queue = completion_queue
        self.tail = 0
        self.fetch = 0
        self.consumed = 0
        self.skip_port = None


class Command:
    def __init__(self, sq, slot, entry):
        self.sq = sq
        self.slot = slot
        self.entry = entry
        self.cid = number(entry.get("cid", 0))
        self.opcode = number(entry.get("opcode", OPCODE_READ))
        self.port = None
        self.tag = None
        self.sent = False
        self.status = None
        self.head_low = None


class Port:
    def __init__(self, index):
        self.index = index
        self.tags = {}
        self.waiting = []
        self.flushes = []
        self.disk_commands = []

    def free_tag(self):
        for tag in range(TAGS_PER_PORT):
            if tag not in self.tags:
                return tag
        return None


# BRIDGE

class Bridge:
    def __init__(self, disk=None, memory=None, num_queues=64):
        self.num_queues = num_queues
        self.disk = disk or {}
        self.memory = {number(address): number(value) for address, value in (memory or {}).items()}
        self.mdts = 0
        self.namespaces = {}
        self.cqs = {}
        self.sqs = {}
        self.sq_memory = {}
        self.ports = [Port(index) for index in range(PORT_COUNT)]
        self.pending = []
        self.completions = []
        self.data = []
        self.msix = []
        self.run_later = False
        self.step_index = -1

    # CONFIGURATION

    def valid_queue(self, identifier):
        return 1 <= identifier <= self.num_queues

    def create_cq(self, packet):
        identifier = number(packet["qid"])
        if self.valid_queue(identifier):
            self.cqs[identifier] = CompletionQueue(identifier, number(packet["entries"]),
                                                   number(packet.get("vector", 0)),
                                                   bool(packet.get("ien", True)))

    def create_sq(self, packet):
        identifier = number(packet["qid"])
        if self.valid_queue(identifier):
            self.sqs[identifier] = SubmissionQueue(identifier, number(packet["entries"]), number(packet["cq"]))
            self.sq_memory[identifier] = {}

    def delete_sq(self, identifier):
        self.sqs.pop(number(identifier), None)

    def delete_cq(self, identifier):
        self.cqs.pop(number(identifier), None)

    def set_namespace(self, packet):
        self.namespaces[number(packet["nsid"])] = {
            "port": number(packet["port"]),
            "block_4k": bool(packet.get("block_4k", False)),
            "attached": bool(packet.get("attached", True)),
        }

    def set_settings(self, packet):
        self.mdts = number(packet.get("mdts", 0))

    # HOST STEPS

    def write_sqe(self, packet):
        sq = number(packet["sq"])
        slot = number(packet["slot"])
        self.sq_memory.setdefault(sq, {})[slot] = dict(packet)

    def sq_tail(self, packet):
        queue = self.sqs.get(number(packet["sq"]))
        tail = number(packet["tail"])
        if queue is None or tail >= queue.entries:
            return
        queue.tail = tail

    def cq_head(self, packet):
        queue = self.cqs.get(number(packet["cq"]))
        head = number(packet["head"])
        if queue is None or head >= queue.entries:
            return
        queue.head = head

    def release(self, packet):
        key = "%d:%d" % (number(packet["sq"]), number(packet["cid"]))
        for port in self.ports:
            for command in list(port.tags.values()):
                if command.sent and command.status is None and self.command_key(command) == key:
                    self.finish_at_disk(port, command)
                    return
        raise ModelError("no held command %s" % key)

    # FETCH AND TRANSLATION

    # The order between SQs is the arbiter's. The model takes one entry of each
    # SQ per round, by ascending identifier.
    def run(self):
        progress = True
        while progress:
            progress = False
            for identifier in sorted(self.sqs):
                queue = self.sqs[identifier]
                if queue.fetch == queue.tail:
                    continue
                if queue.skip_port is not None:
                    if self.ports[queue.skip_port].free_tag() is None:
                        continue
                    queue.skip_port = None
                self.translate(queue)
                progress = True
        self.post()

    def translate(self, queue):
        slot = queue.fetch
        entry = self.sq_memory.get(queue.identifier, {}).get(slot)
        if entry is None:
            raise ModelError("SQ %d slot %d fetched but never written" % (queue.identifier, slot))
        command = Command(queue.identifier, slot, entry)
        status = self.check(command)
        if status is None:
            port = self.ports[self.namespaces[number(entry["nsid"])]["port"]]
            tag = port.free_tag()
            if tag is None:
                queue.skip_port = port.index
                return
            command.port = port.index
            command.tag = tag
            port.tags[tag] = command
        queue.fetch = (slot + 1) % queue.entries
        queue.consumed = queue.fetch
        command.head_low = queue.consumed
        if status is not None:
            command.status = status
            self.pending.append(command)
        else:
            self.issue(self.ports[command.port], command)

    def check(self, command):
        entry = command.entry
        if command.opcode not in (OPCODE_FLUSH, OPCODE_WRITE, OPCODE_READ):
            return INVALID_OPCODE
        if number(entry.get("psdt", 0)) != 0:
            return INVALID_FIELD
        namespace = self.namespaces.get(number(entry.get("nsid", 0)))
        if namespace is None or not namespace["attached"]:
            return INVALID_NAMESPACE
        if command.opcode == OPCODE_FLUSH:
            return None
        blocks = number(entry.get("nlb", 0)) + 1
        block_bytes = PAGE if namespace["block_4k"] else SECTOR
        sectors = blocks * block_bytes // SECTOR
        if self.mdts and blocks * block_bytes > PAGE << self.mdts:
            return INVALID_FIELD
        if sectors > NCQ_SECTOR_LIMIT:
            return INVALID_FIELD
        if number(entry.get("prp1", 0)) % 16:
            return INVALID_FIELD
        if number(entry.get("slba", 0)) * (block_bytes // SECTOR) + sectors > LBA_LIMIT:
            return LBA_OUT_OF_RANGE
        return None

    # PORTS AND DISKS

    def command_key(self, command):
        return "%d:%d" % (command.sq, command.cid)

    def behaviour(self, command):
        return self.disk.get(self.command_key(command), {})

    def issue(self, port, command):
        if command.opcode == OPCODE_FLUSH:
            port.flushes.append(command)
            self.issue_flush(port)
            return
        if port.flushes:
            port.waiting.append(command)
            return
        self.send_queued(port, command)

    def send_queued(self, port, command):
        command.sent = True
        entry = command.entry
        namespace = self.namespaces[number(entry["nsid"])]
        scale = PAGE // SECTOR if namespace["block_4k"] else 1
        blocks = number(entry.get("nlb", 0)) + 1
        port.disk_commands.append({
            "command": "READ FPDMA QUEUED" if command.opcode == OPCODE_READ else "WRITE FPDMA QUEUED",
            "lba": number(entry.get("slba", 0)) * scale,
            "count": blocks * scale,
            "fua": bool(entry.get("fua", False)),
            "sq": command.sq,
            "cid": command.cid,
        })
        if not self.behaviour(command).get("hold", False):
            self.finish_at_disk(port, command)

    def outstanding(self, port):
        return [command for command in port.tags.values() if command.sent and command.status is None]

    def issue_flush(self, port):
        if not port.flushes or self.outstanding(port):
            return
        port.disk_commands.append({"command": "FLUSH CACHE EXT"})
        for command in port.flushes:
            command.status = SUCCESS
            self.pending.append(command)
        port.flushes = []
        waiting = port.waiting
        port.waiting = []
        for command in waiting:
            self.send_queued(port, command)

    # An error aborts every other command sent to the port. Commands still
    # waiting behind a flush were never sent and stay.
    def finish_at_disk(self, port, command):
        behaviour = self.behaviour(command)
        result = behaviour.get("result", "ok")
        if result == "ok":
            self.move_data(port, command)
            command.status = DATA_TRANSFER_ERROR if behaviour.get("axi_error", False) else SUCCESS
            self.pending.append(command)
        elif result in DISK_ERROR_STATUS:
            port.disk_commands.append({"command": "READ LOG EXT", "log": 0x10})
            command.status = DISK_ERROR_STATUS[result]
            self.pending.append(command)
            for other in self.outstanding(port):
                other.status = ABORT_REQUESTED
                self.pending.append(other)
        else:
            raise ModelError("unknown disk result %r" % result)
        self.issue_flush(port)

    # DATA

    def read_memory(self, address):
        if address not in self.memory:
            raise ModelError("PRP list entry at 0x%x not given" % address)
        return self.memory[address]

    def segments(self, prp1, prp2, length):
        first = min(length, PAGE - prp1 % PAGE)
        pieces = [(prp1, first)]
        remaining = length - first
        if remaining == 0:
            return pieces
        if remaining <= PAGE:
            pieces.append((prp2, remaining))
            return pieces
        list_address = prp2
        while remaining > 0:
            entries_in_page = (PAGE - list_address % PAGE) // 8
            pages_needed = (remaining + PAGE - 1) // PAGE
            if pages_needed > entries_in_page:
                data_entries = entries_in_page - 1
            else:
                data_entries = pages_needed
            for index in range(data_entries):
                size = min(PAGE, remaining)
                pieces.append((self.read_memory(list_address + 8 * index), size))
                remaining -= size
            if remaining > 0:
                list_address = self.read_memory(list_address + 8 * data_entries)
        return pieces

    def move_data(self, port, command):
        entry = command.entry
        namespace = self.namespaces[number(entry["nsid"])]
        if command.opcode == OPCODE_FLUSH:
            return
        block_bytes = PAGE if namespace["block_4k"] else SECTOR
        length = (number(entry.get("nlb", 0)) + 1) * block_bytes
        pieces = self.segments(number(entry.get("prp1", 0)), number(entry.get("prp2", 0)), length)
        self.data.append({
            "sq": command.sq,
            "cid": command.cid,
            "port": port.index,
            "direction": "to_host" if command.opcode == OPCODE_READ else "from_host",
            "segments": [[address, size] for address, size in pieces],
        })

    # COMPLETION

    def post(self):
        waiting = []
        for command in self.pending:
            queue = self.sqs.get(command.sq)
            cq = self.cqs.get(queue.completion_queue) if queue else None
            if cq is None:
                raise ModelError("completion for SQ %d without a CQ" % command.sq)
            if cq.full():
                waiting.append(command)
                continue

            # The hardware may take more entries before the CQE is built, so a
            # checker should accept any SQ head within the range.
            self.completions.append({
                "sq": command.sq,
                "cid": command.cid,
                "cq": cq.identifier,
                "slot": cq.tail,
                "phase": cq.phase,
                "status": list(command.status),
                "sq_head": queue.consumed,
                "sq_head_range": [command.head_low, queue.tail],
                "step": self.step_index,
            })
            if cq.interrupts:
                self.msix.append(cq.vector)
            cq.tail = (cq.tail + 1) % cq.entries
            if cq.tail == 0:
                cq.phase ^= 1
            if command.port is not None:
                del self.ports[command.port].tags[command.tag]
                for queue_waiting in self.sqs.values():
                    if queue_waiting.skip_port == command.port:
                        self.run_later = True
        self.pending = waiting

    # STEPS

    def step(self, step):
        (kind, packet), = step.items()
        handlers = {
            "create_cq": self.create_cq,
            "create_sq": self.create_sq,
            "delete_sq": self.delete_sq,
            "delete_cq": self.delete_cq,
            "namespace": self.set_namespace,
            "settings": self.set_settings,
            "sqe": self.write_sqe,
            "sq_tail": self.sq_tail,
            "cq_head": self.cq_head,
            "release": self.release,
        }
        if kind not in handlers:
            raise ModelError("unknown step %r" % kind)
        self.step_index += 1
        handlers[kind](packet)
        self.settle()

    def settle(self):
        while True:
            self.run_later = False
            self.run()
            if not self.run_later:
                return

    def outcome(self):
        return {
            "completions": self.completions,
            "disk": {str(port.index): port.disk_commands for port in self.ports if port.disk_commands},
            "data": self.data,
            "msix": self.msix,
        }


def simulate(case):
    bridge = Bridge(disk=case.get("disk"), memory=case.get("memory"), num_queues=case.get("num_queues", 64))
    for step in case["steps"]:
        bridge.step(step)
    return bridge.outcome()


def main(arguments):
    if len(arguments) != 1:
        print("usage: nsb_model.py CASE.json", file=sys.stderr)
        return 2
    with open(arguments[0]) as handle:
        case = json.load(handle)
    json.dump(simulate(case.get("input", case)), sys.stdout, indent=1)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
