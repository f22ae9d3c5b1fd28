Header window size
==================

The plan sizes the block at about 50,000 cells as placed, and leaves the
header window (``HDR_BYTES``) free between 192 and 320 bytes to reach it. The
first synthesis of the complete RTL was counted at 256 and 192 bytes with the
slow-corner libraries and 4 threads, and the two windows were then placed by
the flow.

.. list-table::
   :header-rows: 1

   * - ``HDR_BYTES``
     - synthesized cells
     - registers
     - placed cells (run)
   * - 256
     - 65,586
     - 13,585
     - 72,634 (base-1)
   * - 192
     - 63,432
     - 13,011
     - 70,676 (base-4)

The window moves the size far less than the plan expected: 256 to 192 bytes
saves about 2,200 synthesized cells and 2,000 placed ones. Most of the logic
lies in the payload path (the 576-bit align rotator, the bank write and read
registers, the egress buffer), the segmenter's header rewrite and the
checksum adders, none of which depends on the window. 320 bytes was not
synthesized, because it can only add cells.

The window was set to 192 bytes, the setting nearest 50,000 cells. It walks
12 headers, which covers the reference chain (7 headers, 156 bytes) with five
extension headers or VLAN tags to spare, and gives 21 template slots. Both
sizes stay well under the 150,000-cell ceiling of the size check.
