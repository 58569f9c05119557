# written by eco/eco1.tcl from its run on 8_eco.odb: the released cells that the ECO removes
[frozen]
except = [
  '_095579_',
  '_095584_',
  '_095585_',
  '_095589_',
  '_095590_',
  '_095592_',
  '_095595_',
  '_095599_',
  '_095600_',
  '_095611_',
  '_095618_',
  '_095622_',
  '_095624_',
  '_095625_',
  '_095626_',
  '_095627_',
  '_095628_',
  '_095632_',
  '_095636_',
  '_095637_',
  '_095640_',
  '_095645_',
  '_095646_',
  '_095647_',
  '_095649_',
  '_095650_',
  '_095651_',
  '_095653_',
  '_095654_',
  '_095655_',
  '_095656_',
  '_095657_',
  '_095658_',
  '_095659_',
  '_095660_',
  '_095661_',
  '_095662_',
  '_095663_',
  '_095664_',
  '_095665_',
  '_095666_',
  '_095667_',
  '_095668_',
  '_095669_',
  '_095670_',
  '_095671_',
  '_095672_',
  '_095673_',
  '_095674_',
  '_095675_',
  '_095676_',
  '_095677_',
  '_095678_',
  '_095679_',
  '_095680_',
  '_095681_',
  '_095682_',
  '_095683_',
  '_095684_',
  '_095685_',
  '_095686_',
  '_095687_',
  '_095688_',
  '_095690_',
  '_095691_',
  '_095692_',
  '_095693_',
  '_095694_',
  '_095695_',
  '_095697_',
  '_095699_',
  '_095700_',
  '_095704_',
  '_095705_',
  '_095706_',
  '_095708_',
  '_095709_',
  '_095710_',
  '_095712_',
  '_095713_',
  '_095714_',
  '_095715_',
  '_095716_',
  '_095717_',
  '_095719_',
  '_095720_',
  '_095721_',
  '_095722_',
  '_095723_',
  '_095724_',
  '_095725_',
  '_095726_',
  '_095727_',
  '_095728_',
  '_095729_',
  '_095730_',
  '_095731_',
  '_095732_',
  '_095733_',
  '_095734_',
  '_095735_',
  '_095736_',
  '_095737_',
  '_095738_',
  '_095739_',
  '_095740_',
  '_095741_',
  '_095742_',
  '_095743_',
  '_095744_',
  '_095745_',
  '_095746_',
  '_095747_',
  '_095748_',
  '_095749_',
  '_095750_',
  '_095751_',
  '_095752_',
  '_095753_',
  '_095754_',
  '_095755_',
  '_095756_',
  '_095757_',
  '_095758_',
  '_095759_',
  '_095760_',
  '_095761_',
  '_095762_',
  '_095763_',
  '_095764_',
  '_095765_',
  '_095766_',
  '_095767_',
  '_095768_',
  '_095769_',
  '_095770_',
  '_095771_',
  '_095772_',
  '_095773_',
  '_095774_',
  '_095775_',
  '_095776_',
  '_095777_',
  '_095778_',
  '_095779_',
  '_095780_',
  '_095783_',
  '_095784_',
  '_095785_',
  '_095786_',
  '_095788_',
  '_095789_',
  '_095790_',
  '_095791_',
  '_095792_',
  '_095797_',
  '_095800_',
  '_095805_',
  '_095810_',
  '_095813_',
  '_095814_',
  '_095815_',
  '_095816_',
  '_095817_',
  '_095818_',
  '_095820_',
  '_095822_',
  '_095823_',
  '_095824_',
  '_095825_',
  '_095826_',
  '_095827_',
  '_095828_',
  '_095829_',
  '_095830_',
  '_095833_',
  '_095834_',
  '_095836_',
  '_095837_',
  '_095838_',
  '_095839_',
  '_095840_',
  '_095841_',
  '_095842_',
  '_095843_',
  '_095844_',
  '_095845_',
  '_095847_',
  '_095848_',
  '_095849_',
  '_095850_',
  '_095851_',
  '_095852_',
  '_095853_',
  '_095854_',
  '_095855_',
  '_095856_',
  '_095857_',
  '_095858_',
  '_095860_',
  '_095861_',
  '_095862_',
  '_095863_',
  '_095864_',
  '_095865_',
  '_095866_',
  '_095867_',
  '_095868_',
  '_095869_',
  '_095870_',
  '_095871_',
  '_095872_',
  '_095873_',
  '_095874_',
  '_095875_',
  '_095876_',
  '_095877_',
  '_095878_',
  '_095879_',
  '_095880_',
  '_095881_',
  '_095882_',
  '_095883_',
  '_095884_',
  '_095885_',
  '_095886_',
  '_095887_',
  '_095888_',
  '_095889_',
  '_095890_',
  '_095891_',
  '_095892_',
  '_095893_',
  '_095894_',
  '_095895_',
  '_095896_',
  '_095897_',
  '_095898_',
  '_095899_',
  '_095900_',
  '_095901_',
  '_095902_',
  '_095903_',
  '_095904_',
  '_095905_',
  '_095906_',
  '_095907_',
  '_095908_',
  '_095909_',
  '_095910_',
  '_095911_',
  '_095912_',
  '_095913_',
  '_095914_',
  '_095915_',
  '_095916_',
  '_095917_',
  '_095918_',
  '_095919_',
  '_095920_',
  '_095921_',
  '_095922_',
  '_095923_',
  '_095924_',
  '_095925_',
  '_095926_',
  '_095927_',
  '_095928_',
  '_095929_',
  '_095930_',
  '_095931_',
  '_095932_',
  '_095933_',
  '_095934_',
  '_095935_',
  '_095936_',
  '_095937_',
  '_095938_',
  '_095940_',
  '_095941_',
  '_095942_',
  '_095943_',
  '_095944_',
  '_095945_',
  '_095946_',
  '_095947_',
  '_095948_',
  '_095949_',
  '_095950_',
  '_095951_',
  '_095952_',
  '_095953_',
  '_095954_',
  '_095955_',
  '_095956_',
  '_095957_',
  '_095958_',
  '_095959_',
  '_095960_',
  '_095961_',
  '_095962_',
  '_095971_',
  '_095972_',
  '_095973_',
  '_095974_',
  '_095975_',
  '_095976_',
  '_095977_',
  '_095978_',
  '_095979_',
  '_095980_',
  '_095981_',
  '_095982_',
  '_095983_',
  '_095984_',
  '_095985_',
  '_095987_',
  '_095988_',
  '_095989_',
  '_095990_',
  '_095991_',
  '_095992_',
  '_095993_',
  '_095994_',
  '_095995_',
  '_095996_',
  '_095997_',
  '_095998_',
  '_095999_',
  '_096000_',
  '_096001_',
  '_096002_',
  '_096003_',
  '_096004_',
  '_096005_',
  '_096006_',
  '_096007_',
  '_096008_',
  '_096009_',
  '_096010_',
  '_096011_',
  '_096012_',
  '_096013_',
  '_096015_',
  '_096016_',
  '_096017_',
  '_096018_',
  '_096022_',
  '_096023_',
  '_096024_',
  '_096025_',
  '_096026_',
  '_101925_',
  '_101926_',
  '_101929_',
  '_101930_',
  '_101931_',
  '_101932_',
  '_101933_',
  '_101934_',
  '_101935_',
  '_101936_',
  '_101937_',
  '_101938_',
  '_101940_',
  '_101941_',
  '_101942_',
  '_101943_',
  '_101944_',
  '_101945_',
  '_101946_',
  '_101947_',
  '_101948_',
  '_101949_',
  '_101951_',
  '_101952_',
  '_101953_',
  '_101954_',
  '_101955_',
  '_101956_',
  '_101957_',
  '_101958_',
  '_101959_',
  '_101960_',
  '_101961_',
  '_137196_',
  '_137200_',
  '_137397_',
  '_138477_',
  '_138478_',
  '_138565_',
  '_138566_',
  '_138567_',
  '_138568_',
  '_138569_',
  '_138570_',
  '_138571_',
  '_138572_',
  '_138828_',
  '_138829_',
  '_138830_',
  '_138831_',
  '_138832_',
  '_138833_',
  '_138834_',
  '_138835_',
  '_138836_',
  '_138837_',
  '_138838_',
  '_138839_',
  '_138840_',
  '_138841_',
  '_138842_',
  '_138843_',
  '_138844_',
  '_138845_',
  '_138846_',
  '_138847_',
  '_138848_',
  '_138849_',
  '_138850_',
  '_138851_',
  '_138852_',
  '_138853_',
  '_138854_',
  '_138855_',
  '_138856_',
  '_138857_',
  '_138858_',
  '_138859_',
  '_138860_',
  '_138861_',
  '_138960_',
  '_139164_',
  '_139165_',
  '_139641_',
  '_139649_',
  '_139650_',
  '_139651_',
  '_139652_',
  '_139653_',
  '_139654_',
  '_139655_',
  '_139656_',
  '_139657_',
  '_139658_',
  '_139659_',
  '_139660_',
  '_139661_',
  '_139662_',
  '_139663_',
  '_139664_',
  '_139665_',
  '_139666_',
  '_139667_',
  '_139668_',
  '_139669_',
  '_139674_',
  '_139675_',
  '_139676_',
  '_139677_',
  'place3211',
  'place3212',
  'place3213',
  'place3240',
  'place3241',
  'place3242',
  'place3438',
  'place3439',
  'place3762',
  'place3763',
  'place3764',
  'place3765',
  'place3766',
  'place3767',
  'place3896',
  'place3898',
  'place3899',
  'place4296',
  'place4547',
  'place4557',
  'place4558',
  'place4617',
  'place4618',
  'place4619',
  'place4620',
  'place4621',
  'place4622',
  'place4623',
  'place4624',
  'place4625',
  'place4628',
  'place4629',
  'place4630',
  'place4636',
  'place4637',
  'place4662',
  'place4663',
  'place4670',
  'place4672',
  'place4673',
  'place4674',
  'place6368',
  'place6369',
  'place6370',
  'place6372',
  'place6373',
  'place6374',
  'place6380',
  'place6381',
  'place6382',
  'place6384',
  'place6385',
  'place6411',
  'rebuffer9160',
  'wire9292',
]
