# Global route guides of a stage's database, for the channel count
read_db $::env(DB)
write_guides $::env(GUIDES)
