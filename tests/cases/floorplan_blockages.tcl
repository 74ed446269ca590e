# expect: soft blockages over the channels
# The channel blockages removed
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
