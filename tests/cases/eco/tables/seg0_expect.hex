000000a0
84efffff
84cffffc
84afffee
848fffdd
846effdb
844effe9
842efff3
840efff9
83ee0000
83cd0000
83ac0000
838cffec
836bfff0
834bffd9
832affe0
830a0000
82e90000
82c90000
82a90000
82890000
82690000
82490000
82290000
82080000
81e7ffe7
81c60000
81a60000
8186fffd
8166fffd
8144ffff
8123ffff
81030000
80e20000
80c20000
80a20000
80820000
80610000
80410000
80200000
80000000
84efffff
84cffffc
84afffee
848fffdd
846effdb
844effe9
842efff3
840efff9
83ee0000
83cd0000
83ac0000
838cffec
836bfff0
834bffd9
832affe0
830a0000
82e90000
82c90000
82a90000
82890000
82690000
82490000
82290000
82080000
81e7ffe7
81c60000
81a60000
81860000
81660000
81460000
8126fffe
81040000
80e30000
80c3ffe3
80a20000
80820000
80610000
80410000
80200000
80000000
84ef0000
84cf0000
84af0000
848f0000
846f0000
844f0000
842f0000
840f0000
83ef0000
83cf0000
83afffff
838ffffe
836ffffa
834efffd
832e0000
830d0000
82ec0000
82cb0000
82ab0000
828b0000
826a0000
824a0000
822a0000
82090000
81e80000
81c80000
81a80000
8187ffff
8167ffdd
81460000
81240000
81040000
80e30000
80c1ffec
80a10000
80800000
80600000
80400000
80200000
80000000
84efffff
84cffffc
84afffee
848fffdd
846effdb
844effe9
842efff3
840efff9
83ee0000
83cd0000
83ac0000
838cffec
836bfff0
834bffd9
832affe0
830a0000
82e90000
82c90000
82a90000
82890000
82690000
82490000
82290000
82080000
81e7ffe7
81c60000
81a60000
8186fffd
8166fffd
8144ffff
8123ffff
81030000
80e20000
80c20000
80a20000
80820000
80610000
80410000
80200000
80000000
