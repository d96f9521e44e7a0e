Flash Layout and Programming
============================

The device configures from a 16 MB SPI NOR flash in master SPI mode. At
power-up it always loads the golden image at address 0. The golden image reads
the selection records, checks the slot they name and reboots into it through
the launch sector. New slot images arrive over Ethernet while a slot runs, and
a new slot counts as good only after the host confirms it from the running
image. A trial that is never confirmed is reset by the board's supervisor and
rejected by the golden image, which then boots the previous slot.

The rules behind this are in the Receive Image Specification, Flash and boot,
and the registers in the Receive Image Interface, Flash. This note covers what
is programmed where and the order in which the host acts.

Layout
------

.. list-table::
   :header-rows: 1

   * - Address
     - Size
     - Content
     - Written by
   * - 0x000000
     - 4 MB
     - golden image
     - ground programming only
   * - 0x400000
     - 4 MB
     - slot 1
     - ground programming, field update
   * - 0x800000
     - 4 MB
     - slot 2
     - field update
   * - 0xC00000
     - 64 KB
     - selection sector A
     - ground programming (initial record), then the image's own appends
   * - 0xC10000
     - 64 KB
     - selection sector B
     - the image's own appends
   * - 0xC20000
     - 64 KB
     - launch sector (a 50-byte jump, rest erased)
     - ground programming, then the golden image
   * - 0xC30000
     - to the end
     - free
     - host, if needed

The image guards the golden image, the running slot, the last confirmed slot,
both selection sectors and the launch sector against host program and erase
commands. Only the slot that is neither running nor last confirmed can be
written over Ethernet.

Release files
-------------

.. list-table::
   :header-rows: 1

   * - File
     - Made by
     - Content
   * - ``build/release/sweepsar_golden.bit``
     - ``make bitstreams``
     - ``sweepsar_top`` with ``GOLDEN`` = 1, packed with next address 0xC20000 (the launch sector)
   * - ``build/release/sweepsar_slot.bit``
     - ``make bitstreams``
     - ``sweepsar_top`` with ``GOLDEN`` = 0, packed with next address 0
   * - ``build/release/sweepsar_flash.bin``
     - ``make flash-image`` (``scripts/flash_image.py``)
     - the whole production image from address 0

The flash image holds the golden image at 0, ``sweepsar_slot.bit`` as slot 1
at 0x400000, the initial selection records in sector A, which name slot 1 as
the last confirmed slot with its length and CRC-32 and hold no trial, and the
launch sector. The same slot file serves either slot,
because its next address is 0 wherever it sits, and it is the file a field
update sends.

Programming on the ground
-------------------------

Production programming writes ``sweepsar_flash.bin`` from address 0 with any
SPI programmer. We assume a 16 MB SPI NOR with 64 KB sector erase and 256-byte
page program, in which programming a one leaves the bit unchanged, and a board
on which a programmer can reach the flash while the FPGA does not drive it.

1. Erase the whole device. The record scan stops at the first position that
   reads all 0xFF, so every byte of the selection sectors after the initial
   records must be erased.
2. Program ``sweepsar_flash.bin`` from address 0.
3. Read the flash back and compare it with the file.

At the first power-up the golden image loads from 0 and scans both selection
sectors. It finds slot 1 confirmed, checks the CRC-32 of slot 1 over the
recorded length (35 ``eth_clk`` cycles a byte, 1.2 s for a full 4 MB slot),
rewrites the launch sector if it does not already hold the jump to 0x400000,
and pulses ``reconfig_n``. The device then loads from the golden image's next
address, the launch sector, and jumps to slot 1.

Over the register bus the running image should then read as follows:

.. list-table::
   :header-rows: 1

   * - ``FLASH_STATUS`` bits
     - Value
     - Meaning
   * - 0
     - 0
     - not busy
   * - 2, 3
     - 1, 1
     - scan done, a valid record in force
   * - 5:4
     - 1
     - slot 1 running
   * - 7:6
     - 1
     - slot 1 last confirmed
   * - 11:10
     - 0
     - no trial
   * - 12
     - 1
     - supervisor serviced

If the golden image stays running instead, bits 5:4 read 0. It has then
found nothing to boot, or bit 13 is set because slot 1 failed its check and
``FLASH_CRC`` holds the CRC it computed, which can be compared with the file.

Field update over Ethernet
--------------------------

The host reaches the flash registers at 0x200000 through the UDP register
protocol of the Receive Image Interface, all in ``eth_clk``. The repository
has no host program for the field. ``scripts/regclient.py`` encodes the
protocol, and ``scripts/flash_update.py`` runs the steps below against the
top-level testbench.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Use in an update
   * - 0x000
     - ``FLASH_CMD``
     - 2 program a page, 3 erase a sector, 5 CRC-32
   * - 0x004
     - ``FLASH_ADDR``
     - page, sector or slot base address
   * - 0x008
     - ``FLASH_LEN``
     - image length for the CRC command
   * - 0x00C
     - ``FLASH_STATUS``
     - busy (0), failed (1), scan done (2), slots and trial state (5:4, 7:6, 9:8, 11:10), serviced (12)
   * - 0x010
     - ``FLASH_CRC``
     - result of the CRC command
   * - 0x014
     - ``BOOT_CONFIRM``
     - 1 confirms the running trial
   * - 0x018
     - ``BOOT_TRIAL``
     - 1 appends the trial record for the slot just checked
   * - 0x01C
     - ``REBOOT``
     - 0x5EB00700 pulses ``reconfig_n`` for 8.2 us
   * - 0x040
     - ``BOOT_RECORD``
     - the record in force, 8 words
   * - 0x100
     - ``FLASH_BUF``
     - 64-word page buffer

A write while bit 0 is set returns ``BUSY`` and changes nothing, so the host
polls bit 0 after every command and then checks that bit 1 is clear. The
update runs in this order:

1. Poll until bit 2 is set and bit 0 clear. The target slot is the one named
   neither in bits 5:4 nor in bits 7:6. Read ``BOOT_RECORD`` and keep it.
2. For each 64 KB sector the image covers, write the sector address to
   ``FLASH_ADDR`` and 3 to ``FLASH_CMD``, poll and check.
3. For each 256-byte page, write the 64 words of ``FLASH_BUF``, the page
   address to ``FLASH_ADDR`` and 2 to ``FLASH_CMD``, poll and check. A short
   last page is padded with 0xFF.
4. Write the slot base to ``FLASH_ADDR``, the image length to ``FLASH_LEN``
   and 5 to ``FLASH_CMD``, poll, and compare ``FLASH_CRC`` with the CRC-32 of
   the file. On a mismatch go back to step 2.
5. Without writing ``FLASH_ADDR`` or ``FLASH_LEN`` again, write 1 to
   ``BOOT_TRIAL``, poll and check. ``BOOT_RECORD`` must now hold the old
   record's successor with the target as trial slot in state written, and
   bits 9:8 and 11:10 must read the target and 1.
6. Once bit 0 is clear, write 0x5EB00700 to ``REBOOT``. A reboot during a
   program or erase would leave the flash busy for the configuration engine.
7. The golden image loads, checks the trial slot, marks the trial attempted
   and boots it. When the new image answers, check that bits 5:4 name the
   target and bits 11:10 read 2 (attempted), then write 1 to
   ``BOOT_CONFIRM`` within ``T_wd`` of the reboot, poll and check. Bits 7:6
   must now name the new slot, bits 11:10 read 0 and bit 12 read 1.

``BOOT_TRIAL`` takes the length and CRC from ``FLASH_LEN`` and ``FLASH_CRC``,
so the record describes the flash as it was checked. It is refused (bit 1) if
the last command was not a CRC command at a slot base with a length from 1 to
0x400000, if ``FLASH_ADDR`` or ``FLASH_LEN`` was written since, or if the slot
is running or last confirmed.

Confirmation and rollback
-------------------------

``BOOT_CONFIRM`` appends a record with the new slot as last confirmed and no
trial, and the new image starts to toggle ``supervisor_kick``. From then on
every power-up boots the new slot, and the old slot becomes the target of the
next update.

A trial image does not service the supervisor. If the host never confirms,
because the image hangs, cannot be reached or fails the host's own checks,
the supervisor pulls PROGRAMN within ``T_wd``. The slot's next address is 0,
so the golden image loads, finds the attempted trial, appends it as rejected
and boots the last confirmed slot after checking it. A trial is never booted
twice. A host that finds the new image wrong can roll back at once by writing
``REBOOT`` instead of ``BOOT_CONFIRM``, which takes the same path.

A trial slot that fails the golden image's check is never booted. The golden
image appends the trial as rejected and boots the last confirmed slot after
checking it, so the host finds bits 11:10 at 3 in the image it reaches and
repeats the update from step 2. This also covers a slot written after its
trial record, which the guard still allows.

After a confirmation the records keep no older slot, so going back to the
previous release is a new update that sends the old file.

If the last confirmed slot fails its check, or a trial fails with no last
confirmed slot, the golden image stays running with bits 1 and 13 set and
points the launch sector at address 0. The host then updates from the golden
image in the same way. Its ``REBOOT`` loads the golden image again, which boots
the new trial.

Supervisor
~~~~~~~~~~

``supervisor_kick`` toggles every 2\ :sup:`26` ``eth_clk`` cycles (0.54 s)
while ``FLASH_STATUS`` bit 12 is set: in the golden image once its scan is
done, and in a slot image when the record in force names a last confirmed
slot and holds no attempted trial. The board's supervisor must pull PROGRAMN
when the output stops toggling for ``T_wd``, which must be longer than the
0.54 s toggle period. We assume ``T_wd`` of about 60 s. The 0.54 s period of the real build is not
simulated, and the testbench checks the 2\ :sup:`12`-cycle period of the
``SIMULATION`` build.

Power loss
----------

Every record is appended with a 32-byte page program and read back. An
interrupted append leaves a record whose CRC fails, which the scan ignores,
so the previous record stays in force. An erase only ever touches the
selection sector that does not hold the record in force, and the launch
sector carries no state that the golden image does not rewrite.

.. list-table::
   :header-rows: 1

   * - Power lost during
     - At the next power-up
   * - steps 1 to 4 (erase, program, CRC)
     - The old record is in force and the last confirmed slot boots. The target slot is written again by the next update.
   * - step 5, the trial record (with the erase of the other sector when the sector in force is full)
     - Either the trial record is complete and the trial boots as after step 6, or it is not and the last confirmed slot boots.
   * - steps 6 and 7 before the golden image marks the trial attempted
     - The golden image finds the trial written and boots it, and the host confirms it as in step 7.
   * - the golden image's attempted or rejected append, or its launch sector rewrite
     - The golden image applies the same rules again to the record left in force.
   * - the trial run, before ``BOOT_CONFIRM`` completes
     - The attempted trial is rejected and the last confirmed slot boots. The host repeats the update from step 4, since the slot still holds the image.

``make flash-update-full`` cuts power after each of the 309 SPI commands of
an update from step 2 to the reboot, and after each of the 65 commands from
the trial record on of an update into a full sector. After every cut the boot
model and the golden build end on the previous confirmed slot, by way of one
boot of the trial when its record was complete (773 of 773 cases on
d8587ee). Power loss during
the golden image's own appends, its launch sector rewrite and
``BOOT_CONFIRM`` is not cut in the tests. The outcomes given for them follow
from the append rule.

Assumptions
-----------

The scheme rests on device and board features that we have not checked
against the ECP5 and ECP5-5G sysCONFIG Usage Guide (sections Master SPI, Dual
Boot and Multi-Boot) or against a board:

* configuration at power-up starts at flash address 0;
* a low pulse on PROGRAMN reloads from the next address packed into the
  running bitstream (``ecppack --bootaddr``);
* a load that fails falls back to the golden image;
* the configuration engine follows the 50-byte jump in the launch sector. Its
  layout and its opcode (0x7E, given as 0xFE in one Lattice note) must be
  checked against the usage guide and an image from the vendor tool before
  flight (design review T5);
* the 16 MB SPI NOR flash described above;
* PROGRAMN driven by ``reconfig_n`` (open drain) and by a supervisor with
  ``T_wd`` of about 60 s, independent of the image.

If the device can only reload a fixed address, the golden image cannot choose
between two slots. A flash that never clears its busy bit holds the
controller busy, because the status poll has no time limit. After an Ethernet
reset the selection scan then never starts, so neither image services the
supervisor, and the supervisor reconfigures the device every ``T_wd``.
``REBOOT`` still acts.
