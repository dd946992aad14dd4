Sibuyan-HRQ interface
=====================

``hrq`` meets its neighbours on four edges. On the north edge the host DMA
engine sends request entries and takes response entries and MSI-X requests. On
the south edge the FC exchange engine takes exchange starts and sends
completion events. Software configures the block over APB on the west edge, and
the scan chains enter on the east edge. The units behind the ports are described
in *Sibuyan-HRQ specification*.

The top module has one parameter, ``NUM_VECTORS`` (default 16, legal 16 to
48), the number of MSI-X vectors that moderation serves.

Ports
-----

Every input lands in a flip-flop and every output comes from one. The ready
inputs of the outgoing streams (``xs_ready``, ``post_awready``,
``post_wready``, ``msix_ready``) are the exception, because they drive the load
enables of their output registers directly. The ready outputs of the incoming
streams (``hreq_ready``, ``xc_ready``, ``post_bready``) and ``apb_pready`` pass
one AND gate with the synchronized reset of their domain, which is asserted
asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 8 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asserted asynchronously
   * - ``hreq_valid``
     - in
     - 1
     - clk
     - Request beat valid
   * - ``hreq_ready``
     - out
     - 1
     - clk
     - Request beat accepted
   * - ``hreq_data``
     - in
     - 256
     - clk
     - Request beat
   * - ``hreq_last``
     - in
     - 1
     - clk
     - High on beat 1 of an entry
   * - ``hreq_queue``
     - in
     - 6
     - clk
     - Queue of the entry, the same on both beats
   * - ``post_awvalid``
     - out
     - 1
     - clk
     - Write address valid
   * - ``post_awready``
     - in
     - 1
     - clk
     - Write address accepted
   * - ``post_awaddr``
     - out
     - 64
     - clk
     - Byte address of the response entry, 64-byte aligned
   * - ``post_awlen``
     - out
     - 8
     - clk
     - Burst length minus one, always 1
   * - ``post_wvalid``
     - out
     - 1
     - clk
     - Write data valid
   * - ``post_wready``
     - in
     - 1
     - clk
     - Write data accepted
   * - ``post_wdata``
     - out
     - 256
     - clk
     - Response entry beat
   * - ``post_wlast``
     - out
     - 1
     - clk
     - High on beat 1 of an entry
   * - ``post_bvalid``
     - in
     - 1
     - clk
     - Write response valid
   * - ``post_bready``
     - out
     - 1
     - clk
     - Write response accepted
   * - ``post_bresp``
     - in
     - 2
     - clk
     - Write response, 0 for OKAY
   * - ``msix_valid``
     - out
     - 1
     - clk
     - Interrupt request valid
   * - ``msix_ready``
     - in
     - 1
     - clk
     - Interrupt request accepted
   * - ``msix_vector``
     - out
     - 6
     - clk
     - MSI-X vector number
   * - ``xs_valid``
     - out
     - 1
     - clk
     - Exchange start valid
   * - ``xs_ready``
     - in
     - 1
     - clk
     - Exchange start accepted
   * - ``xs_data``
     - out
     - 128
     - clk
     - Exchange start
   * - ``xc_valid``
     - in
     - 1
     - clk
     - Completion event valid
   * - ``xc_ready``
     - out
     - 1
     - clk
     - Completion event accepted
   * - ``xc_data``
     - in
     - 128
     - clk
     - Completion event
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB write
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Access ends
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Access ends with an error
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 17
     -
     - Chain inputs, [15:0] on ``clk`` and [16] on ``pclk``
   * - ``scan_out``
     - out
     - 17
     -
     - Chain outputs, tied to 0 in the RTL and driven by the stitched chains

Streams
~~~~~~~

The host request stream, the exchange start, the completion events and the
MSI-X requests are valid and ready streams. A word is transferred at a rising
``clk`` edge where both are high. A source that raises valid keeps it and its
data unchanged until the transfer. The block follows this rule on every output
stream and expects it on every input stream.

An entry on ``hreq`` is two beats, beat 0 with ``hreq_last`` low and beat 1
with it high. The block counts beats itself, and a beat whose ``hreq_last``
does not match the count, or a beat 1 whose ``hreq_queue`` differs from beat
0's, makes the entry a reserved-field error. ``hreq_ready`` can stay high in
every cycle while staging has room, so entries can arrive back to back.

``xs_valid`` rises for each request that opens an exchange. ``xc_ready`` can
stay high in every cycle. It falls only when a write buffer is short of room, or
while the core is in reset or sweeping. ``msix_valid`` carries one vector per
interrupt.

Posting
~~~~~~~

Posting is an AXI4 write master with 256-bit data and only the AW, W and B
channels. The ports that AXI4 defines and ``hrq`` leaves out take their AXI
default values:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Value
   * - AWID, BID
     - One ID, so write responses return in issue order
   * - AWSIZE
     - The bus width, 32 bytes
   * - AWBURST
     - INCR
   * - WSTRB
     - All ones
   * - AWLEN
     - 1 (two beats), on ``post_awlen``

Every burst carries one response entry to a 64-byte aligned address, so no
burst crosses a 4 KB boundary. The W beats of a burst go out with its AW or
after it, never before. Up to 32 bursts are outstanding. ``post_bready`` is
high from the cycle after the core leaves reset.

APB
~~~

The configuration port is an APB4 completer without PPROT and PSTRB. Every
write writes all 32 bits of a register. The pclk registers answer in the first
access cycle, with no wait state. The core registers (0x100 and above) go
through the bridge and insert wait states, whose number depends on the clock
ratio and, for QST_RDATA_LO, on when the core's read port is idle. An access to
an unmapped address ends in its first access cycle with ``apb_pslverr``. Its
write is ignored and it reads 0.

Scan
~~~~

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. Chains 0 to 15 shift on ``clk`` and chain 16 on ``pclk``. In ``func``
both pins must be 0.

Formats
-------

Bit numbers count from the least significant bit of each word. Reserved bits
must be 0 in the words that the host and the exchange engine send, and the block
writes 0 in its own reserved bits.

Request entry
~~~~~~~~~~~~~

A request entry is 64 bytes in two beats of ``hreq_data``.

.. list-table:: Beat 0
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - Host tag, returned in the completion record
   * - [23:16]
     - Command code
   * - [31:24]
     - Task attributes
   * - [63:32]
     - Data length in bytes
   * - [255:64]
     - Reserved

.. list-table:: Beat 1
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [23:0]
     - D_ID, the port address of the target
   * - [255:24]
     - Reserved

A reserved bit that is not 0 ends the request with completion code 1 and opens
no exchange.

Exchange start
~~~~~~~~~~~~~~

.. list-table:: ``xs_data``
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Field
     - Source
   * - [15:0]
     - OX_ID: [10:0] exchange number, [15:11] reuse count
     - Free list
   * - [39:16]
     - S_ID
     - Queue state 0
   * - [63:40]
     - D_ID
     - Request beat 1
   * - [71:64]
     - Command code
     - Request beat 0
   * - [79:72]
     - CS_CTL (priority)
     - Queue state 0
   * - [111:80]
     - Data length
     - Request beat 0
   * - [113:112]
     - FC port, 0 to 3
     - Queue state 0
   * - [119:114]
     - Queue number
     - ``hreq_queue``
   * - [127:120]
     - Task attributes
     - Request beat 0

Exchange numbers are handed out first in, first out. After the sweep the first
requests get exchange numbers 0, 1, 2 and so on, and a freed number comes back
after every number that was free before it. The reuse count of a number's first
use after a sweep is two more than the newest count of that number in the
block, taken from its context bank's write buffer if the row is held there and
from the context RAM otherwise. It therefore cannot be predicted after
power-up.

Completion event
~~~~~~~~~~~~~~~~

.. list-table:: ``xc_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - OX_ID
   * - [31:16]
     - RX_ID
   * - [55:32]
     - S_ID of the frame, which is the target and must equal the context's D_ID
   * - [79:56]
     - D_ID of the frame, which must equal the context's S_ID
   * - [87:80]
     - SEQ_ID
   * - [103:88]
     - SEQ_CNT
   * - [111:104]
     - Event code: 1 DATA, 2 XFER_RDY, 3 RSP (ends the exchange, good), 4 ABORT
       (ends it with an error). Every other code is dropped and counted.
   * - [119:112]
     - FCP status byte, copied into the record by a final event
   * - [127:120]
     - FCP flags byte, copied into the record by a final event

The checks that accept or drop an event, and the update of the context, are
given in *Sibuyan-HRQ specification*, section Reply intake and the context
table.

Completion record
~~~~~~~~~~~~~~~~~

.. list-table:: 16-byte record
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - Host tag
   * - [31:16]
     - OX_ID, 0 for a request that opened no exchange
   * - [47:32]
     - RX_ID
   * - [63:48]
     - SEQ_CNT expected next at the end, which is the number of frames counted
       from 0
   * - [71:64]
     - FCP status byte of the final event
   * - [79:72]
     - FCP flags byte of the final event
   * - [87:80]
     - Completion code: 0 good, 1 reserved field not zero (no exchange),
       2 sequence error, 3 aborted
   * - [92:88]
     - Submission number. It counts the queue's requests from 0 after
       ``rst_n``, modulo 32, and a disable, an enable or ``presetn`` does not
       restart it.
   * - [98:93]
     - Queue
   * - [125:99]
     - Reserved, 0
   * - [126]
     - Phase
   * - [127]
     - Valid, 1 in every record of an entry that is in use

A record of a request that opened no exchange has RX_ID, SEQ_CNT and both FCP
bytes 0.

Response entry
~~~~~~~~~~~~~~

A response entry is 64 bytes in two beats of ``post_wdata``. Record *k* (0 to
3) occupies bytes 16\ *k* to 16\ *k* + 15, so beat 0 holds records 0 and 1
(record 0 in [127:0]) and beat 1 holds records 2 and 3. The records are
consecutive submissions of one queue, in order, starting with record 0. The
records that an entry does not use are all 0, with valid 0. COALESCE sets the
most records an entry can carry.

Every valid record carries the queue's phase. The phase is 1 from the time the
queue is enabled and flips each time the ring's tail wraps to 0, so you can
tell a new record from an old one by comparing its phase with the one that you
expect.

Entry *t* of a ring is written at the ring's base plus 64 *t*. The tail starts
at 0 when the queue is enabled and after ``rst_n``, advances by one for every
posted entry and wraps after the last entry of the ring. An entry that passed
its enable check just before the queue was disabled is still posted at the
next tail. The tail and phase return to 0 and 1 only once posting holds no
entry of the queue, which its QUEUE_ACTIVE bit reading 0 shows, so enable the
queue again only then (*Sibuyan-HRQ integration notes*, section Software
rules).

Queue state rows
~~~~~~~~~~~~~~~~

Each queue *q* has row *q* in both queue state RAMs. You write them through
QST_ROW, QST_WDATA_LO, QST_WDATA_HI and QST_WRITE. Their contents are random at
power-up and no reset changes them.

.. list-table:: Queue state 0 (request side)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [23:0]
     - S_ID of the queue's FC port
   * - [31:24]
     - CS_CTL
   * - [33:32]
     - FC port
   * - [63:34]
     - Reserved

.. list-table:: Queue state 1 (response side)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [57:0]
     - Ring base address [63:6]
   * - [61:58]
     - Ring size: 2\ :sup:`size+1` entries for size 0 to 11 (2 to 4,096
       entries). 12 to 15 are taken as 11.
   * - [63:62]
     - Reserved

Registers
---------

Registers are 32 bits wide at byte addresses of ``apb_paddr``. Reserved bits
read 0 and ignore writes. A write to a read-only register is ignored and ends
without an error.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 24 14 10 38

   * - Address
     - Name
     - Access
     - Domain
     - Reset
   * - 0x000
     - ID
     - RO
     - pclk
     - 0x4852_5101
   * - 0x004
     - STATUS
     - RO
     - pclk
     - Follows the core
   * - 0x010
     - QUEUE_ENABLE_LO
     - RW
     - pclk
     - 0
   * - 0x014
     - QUEUE_ENABLE_HI
     - RW
     - pclk
     - 0
   * - 0x020
     - QST_ROW
     - RW
     - pclk
     - 0
   * - 0x024
     - QST_WDATA_LO
     - RW
     - pclk
     - 0
   * - 0x028
     - QST_WDATA_HI
     - RW
     - pclk
     - 0
   * - 0x02C
     - QST_WRITE
     - WO
     - pclk
     - Reads 0
   * - 0x100
     - QST_RDATA_LO
     - RO
     - core
     - Reads a row
   * - 0x104
     - QST_RDATA_HI
     - RO
     - core
     - Unknown until the first read of QST_RDATA_LO
   * - 0x108
     - COALESCE
     - RW
     - core
     - 1
   * - 0x10C
     - MODERATION
     - RW
     - core
     - 0x3F02_1000
   * - 0x110
     - DROPPED_EVENTS
     - RO, clear on read
     - core
     - 0
   * - 0x114
     - DISCARDED_REQUESTS
     - RO, clear on read
     - core
     - 0
   * - 0x118
     - DISCARDED_RESPONSES
     - RO, clear on read
     - core
     - 0
   * - 0x11C
     - ERRORS
     - RW1C
     - core
     - 0
   * - 0x120
     - FREE_COUNT
     - RO
     - core
     - Follows the free list
   * - 0x124
     - QUEUE_ACTIVE_LO
     - RO
     - core
     - Follows the queues
   * - 0x128
     - QUEUE_ACTIVE_HI
     - RO
     - core
     - Follows the queues
   * - 0x200 + 4\ *q*
     - QVEC[*q*], *q* = 0 to 63
     - RW
     - core
     - *q* mod ``NUM_VECTORS``

Every other address is unmapped. The pclk registers are reset by ``presetn``
and the core registers by ``rst_n``.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 24 12 64

   * - Register
     - Bits
     - Meaning
   * - STATUS
     - [0]
     - The core is in reset, as the APB domain sees it
   * - STATUS
     - [1]
     - The sweep after ``rst_n`` is done, as the APB domain sees it. After
       ``presetn`` alone it reads 0 until the fourth ``pclk`` edge after
       ``presetn`` rises, when the sweep state has passed its synchronizer
       again, so the first access after ``presetn`` can read it as 0.
   * - QUEUE_ENABLE_LO
     - [31:0]
     - Bit *q* enables queue *q*
   * - QUEUE_ENABLE_HI
     - [31:0]
     - Bit *q* enables queue 32 + *q*
   * - QST_ROW
     - [5:0]
     - Row, which is the queue number
   * - QST_ROW
     - [8]
     - RAM: 0 request side (queue state 0), 1 response side (queue state 1)
   * - QST_WDATA_LO
     - [31:0]
     - Bits [31:0] of the row to write
   * - QST_WDATA_HI
     - [31:0]
     - Bits [63:32] of the row to write
   * - QST_WRITE
     - any
     - A write of any value writes QST_WDATA_HI and QST_WDATA_LO into the row
       and RAM that QST_ROW selects
   * - QST_RDATA_LO
     - [31:0]
     - A read reads the row and RAM that QST_ROW selects through the core's
       read port, returns bits [31:0] and latches bits [63:32] into
       QST_RDATA_HI
   * - QST_RDATA_HI
     - [31:0]
     - Bits [63:32] of the row that the last read of QST_RDATA_LO returned
   * - COALESCE
     - [2:0]
     - Most records per response entry, 1 to 4. A value of 0 is written as 1
       and a value above 4 as 4, and the register reads back the value in
       use.
   * - MODERATION
     - [7:0]
     - Minimum holdoff in ticks
   * - MODERATION
     - [15:8]
     - Maximum holdoff in ticks
   * - MODERATION
     - [19:16]
     - Gain shift of the rate estimate, 0 taken as 1
   * - MODERATION
     - [31:24]
     - Tick length in ``clk`` cycles, minus one
   * - DROPPED_EVENTS
     - [15:0]
     - Completion events dropped, saturating at 0xFFFF
   * - DISCARDED_REQUESTS
     - [15:0]
     - Requests discarded because their queue was disabled, saturating at
       0xFFFF
   * - DISCARDED_RESPONSES
     - [15:0]
     - Response entries not posted because their queue was disabled, saturating
       at 0xFFFF
   * - ERRORS
     - [0]
     - A write response other than OKAY was received
   * - ERRORS
     - [1]
     - A request to a disabled queue was discarded
   * - ERRORS
     - [2]
     - A completion event was dropped
   * - ERRORS
     - [3]
     - A response entry was discarded
   * - FREE_COUNT
     - [11:0]
     - Free exchange numbers, 0 to 2,048
   * - QUEUE_ACTIVE_LO
     - [31:0]
     - Bit *q* is 1 while queue *q* is enabled as the core sees it, or holds a
       request or record from the cycle when the request passes its enable
       check until the write response of its entry returns or the entry is
       discarded
   * - QUEUE_ACTIVE_HI
     - [31:0]
     - The same for queue 32 + *q*
   * - QVEC[*q*]
     - [5:0]
     - MSI-X vector of queue *q*. A vector at or above ``NUM_VECTORS`` raises
       no interrupt.

The moderation rules that use MODERATION are given in *Sibuyan-HRQ
specification*, section Interrupt moderation. The rules that software must
follow when it changes queue state are given in *Sibuyan-HRQ integration
notes*, section Software rules.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Port
     - Behaviour
   * - ``hreq_ready``, ``xc_ready``
     - Low from the assertion of ``rst_n`` until the sweep after it ends
   * - ``post_bready``
     - Low while the core is in reset
   * - ``xs_valid``, ``post_awvalid``, ``post_wvalid``, ``msix_valid``
     - Low from the first ``clk`` edge after ``rst_n`` falls until traffic
       resumes
   * - ``apb_pready``
     - Low while the APB domain is in reset
   * - ``apb_pslverr``
     - Set for a core register access that ends after the fourth ``pclk``
       rising edge that follows the fall of ``rst_n``, until STATUS[0] clears.
       An access that ends by that edge may end normally, with an answer that
       the core gave before the reset. After ``presetn`` alone it is set for a
       core register access whose setup phase ends by the fourth ``pclk``
       rising edge after ``presetn`` rises.

The minimum length of each reset, the time of the sweep and what each reset
clears are given in *Sibuyan-HRQ specification*, section Resets.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Back-to-back events to one exchange
     - Every event is checked against the context that all earlier accepted
       events left, in acceptance order, at one event a cycle and without a
       stall. The same holds for any spacing and for two exchanges that
       alternate on one bank.
   * - A duplicate final event, or any event after the final one
     - Dropped, because the context is no longer OPEN. The exchange number is
       freed once.
   * - A bank read meeting a buffered write of the same row
     - The read takes the buffered word. A later write to a row always wins
       over an earlier one, in the buffer and in the RAM.
   * - An initial context write meeting an event of the same exchange number
     - No event of the new use can arrive before its exchange start, which
       leaves the block at least one cycle after the initial write. A late
       event of the old use carries the old reuse count, or finds the context
       FINISHED, so it is dropped and writes nothing, and the initial context
       survives.
   * - An error record and a reply record in one cycle, of one queue or of
       two
     - The slot banks take one record a cycle. The reply record is written
       first, and the error record follows from the holding register in a
       later cycle. The host sees the records of every queue in submission
       order, whatever order they finished in.
   * - A completion and a retire of one queue in one cycle
     - Both take effect. A slot is written again only after its record was
       retired.
   * - A push and a pop of the free list in one cycle
     - Both take effect. The pop takes the oldest free number, never the one
       pushed in that cycle. If the list is otherwise empty the request waits.
   * - A coalescer read meeting a slot write
     - The write goes first and the read waits for a cycle without a record
       write. A record whose ready bit is set in the cycle of the pick can be
       left for the next entry.
   * - A posting read meeting a coalescer write in the coalescing RAMs
     - Neither is lost, and the one that waits goes in the next cycle. Which
       one goes first is free. Posting never reads an entry before its write
       is complete.
   * - An APB write meeting a core read of one queue state row
     - Not allowed by the software rules. The read can return the old word,
       the new word or a mix of both. The testbench flags it as an error.
   * - A QST_RDATA_LO read after a QST_WRITE of the same row
     - Returns the word written, because APB accesses do not overlap.
   * - A core read of queue state 0 or 1 meeting a bridge read of the same
       RAM
     - The core goes first and the bridge takes the next idle cycle. Only the
       wait states of the APB access change.
   * - An APB access to a core register during either reset
     - While the APB domain is in reset, ``apb_pready`` is low and no access
       ends. While only the core is in reset, as STATUS[0] shows, a core
       register access ends in its first access cycle with ``apb_pslverr``. A
       read returns 0 and a write is ignored. The pclk registers work as
       usual.
   * - An APB access in the first cycle after a reset ends
     - After ``presetn`` the access waits until ``apb_pready`` rises. A pclk
       register access then ends normally. An access whose setup phase fell while the APB domain was
       still in reset is taken in its access phase. ``presetn`` also holds the
       bridge, so STATUS[0] reads 1 until the fourth ``pclk`` edge after
       ``presetn`` rises. After either reset a core register access ends with
       ``apb_pslverr`` until STATUS[0] clears, and normally after that, also
       during the sweep.
   * - A core register access pending when a reset arrives
     - With ``rst_n`` it ends with ``apb_pslverr``, unless it ends by the
       fourth ``pclk`` rising edge after ``rst_n`` falls. It may then end
       normally, with an answer that the core gave before the reset. With
       ``presetn`` it is
       abandoned, and a write may or may not have taken effect. An abandoned
       read of a clear-on-read counter may already have cleared it, and the
       count that it would have returned is then lost.
   * - A request to a queue being disabled
     - The enable as the core sees it when the entry's beat 1 is checked on
       arrival decides. An enabled request opens its exchange and completes.
       Its response entry is posted if the queue is still enabled when posting
       takes the entry, and is otherwise discarded and counted in
       DISCARDED_RESPONSES. A disabled request is discarded with no response
       and counted in DISCARDED_REQUESTS. Which requests fall on which side of
       the APB write is free within the synchronizer delay.
   * - A queue enabled again
     - Its tail starts at entry 0 and its phase at 1.
   * - A request to a queue with 32 requests outstanding
     - The request waits before staging, and every request behind it waits
       too.
   * - Write responses and interrupts
     - The records of an entry count toward its vector only when the entry's
       write response arrives, so every interrupt follows the write responses
       of all entries that it announces. A write response that arrives in the
       cycle when the vector is taken counts toward the next interrupt. An
       error response is counted like OKAY.
   * - A counter increment meeting a clear-on-read
     - The read returns the old count and the increment is kept in the new
       count.
   * - An error meeting a write of 1 to its ERRORS bit
     - The bit stays set.
   * - A change of COALESCE or MODERATION during traffic
     - Allowed at any time. COALESCE applies from the next entry that the
       coalescer forms. MODERATION applies to the rate estimate from the next
       tick and to the holdoff from the next interrupt.
   * - A change of QVEC or of a queue state row during traffic
     - Allowed only under the software rules.
   * - A response entry posted to a ring slot that the host has not read yet
     - Not allowed by the software rules. The block keeps no consumer index
       and writes the slot, so per queue the requests submitted minus the
       response records consumed by the host must never exceed the ring's
       entry count.
